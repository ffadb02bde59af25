// Reset synchronizer: asserts at once, releases on the clock
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_hold,
  output logic reset
);

  logic       reset_n_eff;
  logic [1:0] hold_q;
  logic [1:0] reset_q;
  logic       gate_q;

  // test_mode keeps the set inactive so that scan owns these flops
  assign reset_n_eff = reset_in_n | test_mode;

  // the only asynchronous flops of the design
  always_ff @(posedge clk or negedge reset_n_eff) begin
    if (!reset_n_eff) begin
      hold_q <= 2'b11;
    end else begin
      hold_q <= {hold_q[0], 1'b0};
    end
  end

  // The port gates take the last stage from a flop of their own beside
  // reset_q[1], which drives the whole synchronous reset tree, so the gates see
  // a small net. Both release on the same edge.
  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], hold_q[1]};
    gate_q  <= reset_q[0];
  end

  assign reset      = reset_q[1];
  assign reset_hold = hold_q[1] | gate_q;

endmodule
