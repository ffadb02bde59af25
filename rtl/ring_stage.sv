// Ring pipeline register beside the ring_out pins
module ring_stage (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        in_valid,
  input  logic        in_done,
  input  logic [3:0]  in_hop,
  input  logic        in_write,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_data,
  output logic        ring_out_valid,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data
);

  logic        valid_q;
  logic        done_q;
  logic [3:0]  hop_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    done_q  <= in_done;
    hop_q   <= in_hop;
    write_q <= in_write;
    addr_q  <= in_addr;
    data_q  <= in_data;
  end

  // the flit caught on the edge that starts the reset must not leave
  assign ring_out_valid = valid_q & ~ring_reset;
  assign ring_out_done  = done_q;
  assign ring_out_hop   = hop_q;
  assign ring_out_write = write_q;
  assign ring_out_addr  = addr_q;
  assign ring_out_data  = data_q;

endmodule
