// Small FIFO in flops
module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [PW-1:0]               write_q;
  logic [PW-1:0]               read_q;
  logic [$clog2(DEPTH+1)-1:0]  count_q;

  assign head  = entry_q[read_q];
  assign empty = (count_q == '0);
  assign full  = (count_q == DEPTH[$clog2(DEPTH+1)-1:0]);
  assign count = count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == PW'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == PW'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + {{($clog2(DEPTH+1)-1){1'b0}}, push} - {{($clog2(DEPTH+1)-1){1'b0}}, pop};
    end
  end

  // assertions count from the first reset
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_no_overflow: assert (!(push && !pop && full));
      a_no_underflow: assert (!(pop && empty));
    end
  end

endmodule
