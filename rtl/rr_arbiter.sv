// Round-robin arbiter with a one-hot grant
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

  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] upper_req;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above_next;

  // lowest set bit, each position against an OR of all below it
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] result;
    for (int i = 0; i < WIDTH; i++) begin
      result[i] = bits[i] & ~|(bits & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
    return result;
  endfunction

  // requesters above the last winner go first
  assign upper_req   = req & above_q;
  assign upper_grant = lowest(upper_req);
  assign plain_grant = lowest(req);
  assign grant       = (|upper_req) ? upper_grant : plain_grant;
  assign any         = |req;

  always_comb begin
    above_next = '0;
    for (int i = 1; i < WIDTH; i++) begin
      above_next[i] = above_next[i-1] | grant[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_q <= '0;
    end else if (advance && any) begin
      above_q <= above_next;
    end
  end

endmodule
