// Unit bench: byte_rotator against a reference rotation, two cycles of latency
`timescale 1ns/1ps
module byte_rotator_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [5:0]   in_shift = '0;
  logic [9:0]   in_side = '0;
  logic         out_valid;
  logic [511:0] out_data;
  logic [9:0]   out_side;
  int           errors = 0;
  int           checked = 0;
  logic [511:0] expect_data [$];
  logic [9:0]   expect_side [$];
  bit           expect_valid [$];

  always #0.5 clk = ~clk;

  byte_rotator #(
    .SIDE_WIDTH (10)
  ) u_dut (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_shift  (in_shift),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_side  (out_side)
  );

  function automatic logic [511:0] rotate(input logic [511:0] data, input logic [5:0] shift);
    for (int k = 0; k < 64; k++) begin
      rotate[8 * k +: 8] = data[8 * ((k - int'(shift)) & 63) +: 8];
    end
  endfunction

  always @(negedge clk) begin
    logic [511:0] data;
    logic [9:0]   side;
    bit           valid;
    if (!reset) begin
      if (expect_valid.size() == 2) begin
        data  = expect_data.pop_front();
        side  = expect_side.pop_front();
        valid = expect_valid.pop_front();
        if (out_valid != valid || (valid && (out_data != data || out_side != side))) begin
          errors++;
          $display("ERROR %0t rotator output", $time);
        end
        checked += valid;
      end
      in_valid = $urandom_range(0, 3) != 0;
      for (int w = 0; w < 16; w++) begin
        in_data[32 * w +: 32] = $urandom;
      end
      in_shift = 6'($urandom);
      in_side  = 10'($urandom);
      expect_data.push_back(rotate(in_data, in_shift));
      expect_side.push_back(in_side);
      expect_valid.push_back(in_valid);
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    #0.1;
    reset = 1'b0;
    repeat (3000) @(posedge clk);
    $display("byte_rotator: %0d beats checked", checked);
    if (errors == 0 && checked > 1000) begin
      $display("UNIT PASS byte_rotator");
    end else begin
      $display("UNIT FAIL byte_rotator: %0d errors", errors);
    end
    $finish;
  end

endmodule
