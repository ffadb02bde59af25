// 64-byte rotator in two pipeline stages: output byte k = input byte
// (k - shift) mod 64. The first stage applies shift bits 0 to 2 and the second
// bits 3 to 5, as three levels of 2:1 byte muxes each; the orders cost the same.
module byte_rotator #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [511:0]          in_data,
  input  logic [5:0]            in_shift,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic [SIDE_WIDTH-1:0] out_side
);

  logic [511:0]          fine_level [4];
  logic [511:0]          coarse_level [4];
  logic                  mid_valid_q;
  logic [511:0]          mid_data_q;
  logic [2:0]            mid_shift_q;
  logic [SIDE_WIDTH-1:0] mid_side_q;
  logic                  out_valid_q;
  logic [511:0]          out_data_q;
  logic [SIDE_WIDTH-1:0] out_side_q;

  // shifts of 1, 2 and 4 bytes
  assign fine_level[0] = in_data;

  for (genvar level = 0; level < 3; level++) begin : g_fine
    for (genvar k = 0; k < 64; k++) begin : g_byte
      assign fine_level[level + 1][8 * k +: 8] = in_shift[level] ?
          fine_level[level][8 * ((k - (1 << level)) & 63) +: 8] : fine_level[level][8 * k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mid_valid_q <= 1'b0;
    end else begin
      mid_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_data_q  <= fine_level[3];
    mid_shift_q <= in_shift[5:3];
    mid_side_q  <= in_side;
  end

  // shifts of 8, 16 and 32 bytes
  assign coarse_level[0] = mid_data_q;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    for (genvar k = 0; k < 64; k++) begin : g_byte
      assign coarse_level[level + 1][8 * k +: 8] = mid_shift_q[level] ?
          coarse_level[level][8 * ((k - (8 << level)) & 63) +: 8] : coarse_level[level][8 * k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= mid_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= coarse_level[3];
    out_side_q <= mid_side_q;
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_side  = out_side_q;

endmodule
