// 64 x 256 single-port memory. We do not count on the macro holding rd_out
// through idle and write cycles (the kit's other fakeram models do not), so
// the last read word is kept in flops. Set HOLD_READ_DATA to 0 where the user
// registers read_data in the cycle after read_en and never looks at it later.
module sram_64x256 #(
  parameter bit HOLD_READ_DATA = 1'b1
) (
  input  logic         clk,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_en | write_en)
  );

  if (HOLD_READ_DATA) begin : g_hold
    logic         read_q;
    logic [255:0] hold_q;

    always_ff @(posedge clk) begin
      read_q <= read_en;
    end

    always_ff @(posedge clk) begin
      if (read_q) begin
        hold_q <= macro_data;
      end
    end

    assign read_data = read_q ? macro_data : hold_q;
  end else begin : g_direct
    assign read_data = macro_data;
  end

  // single port; unknowns before reset do not count
  always_ff @(posedge clk) begin
    a_one_access: assert (!(read_en === 1'b1 && write_en === 1'b1));
  end

endmodule
