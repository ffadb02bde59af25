// Round-robin arbiter with a one-hot grant. The order after the last winner is
// kept as a registered precedence bit per pair of requesters, so a grant is one
// AND-OR of the requests deep and a request register feeds it directly.
module rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] req,
  input  logic             advance,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  // pair of i and j, j below i
  function automatic int pair(input int i, input int j);
    return i * (i - 1) / 2 + j;
  endfunction

  // first_q[pair(i, j)]: requester j is served ahead of requester i
  logic [PAIRS-1:0]            first_q;
  logic [PAIRS-1:0]            first_next;
  logic [WIDTH-1:0][WIDTH-1:0] ahead;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (j < i) begin
          ahead[i][j] = first_q[pair(i, j)];
        end else if (j > i) begin
          ahead[i][j] = ~first_q[pair(j, i)];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = req[i] & ~|(req & ahead[i]);
    end
  end

  assign any = |req;

  // After winner w the order starts at w + 1, so of j below i, i goes first
  // exactly when j <= w < i, that is when i is above the winner and j is not.
  logic [WIDTH-1:0] above;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = 1'b0;
      for (int w = 0; w < i; w++) begin
        above[i] = above[i] | grant[w];
      end
    end
    for (int i = 1; i < WIDTH; i++) begin
      for (int j = 0; j < i; j++) begin
        first_next[pair(i, j)] = ~above[i] | above[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= '1;
    end else if (advance && any) begin
      first_q <= first_next;
    end
  end

endmodule
