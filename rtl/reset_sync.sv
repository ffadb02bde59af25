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

  always_ff @(posedge clk) begin
    reset_q <= {reset_q[0], hold_q[1]};
  end

  assign reset      = reset_q[1];
  assign reset_hold = hold_q[1] | reset_q[1];

endmodule
