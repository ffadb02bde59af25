// Register ring node. A flit is registered at the ring_in pins, served from
// that register and leaves through ring_stage one cycle later, so it spends
// exactly two ring_clk cycles in the block. The node owns the ring reset
// synchronizer and the register block with its crossings to clk.
module ring_node #(
  parameter int NUM_STREAMS = 6,
  parameter int REVISION    = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        node_out_valid,
  output logic        node_out_done,
  output logic [3:0]  node_out_hop,
  output logic        node_out_write,
  output logic [7:0]  node_out_addr,
  output logic [31:0] node_out_data,

  input  logic        clk,
  input  logic        core_reset,
  output logic        hold_on_miss_ring,
  output logic [8:0]  tag_share,
  input  logic [11:0] stream_fault,
  input  logic [11:0] stream_at_mmu,
  input  logic [8:0]  tags_free,
  input  logic [8:0]  slots_free,
  input  logic [31:0] count_copies,
  input  logic [31:0] count_faults,
  input  logic [31:0] count_replays,
  input  logic [31:0] count_replay_drops,
  input  logic [31:0] count_axi_errors,
  input  logic [31:0] count_stray_rsp,
  input  logic [31:0] count_replay_wait,
  input  logic [31:0] count_bad_desc
);

  logic        in_valid_q;
  logic        in_done_q;
  logic [3:0]  in_hop_q;
  logic        in_write_q;
  logic [7:0]  in_addr_q;
  logic [31:0] in_data_q;
  logic        serve;
  logic        pass_on;
  logic [31:0] read_data;

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset_hold (),
    .reset      (ring_reset)
  );

  // flit input register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_done_q  <= ring_in_done;
    in_hop_q   <= ring_in_hop;
    in_write_q <= ring_in_write;
    in_addr_q  <= ring_in_addr;
    in_data_q  <= ring_in_data;
  end

  // serve or pass on
  assign serve   = in_valid_q & ~in_done_q & (in_hop_q == 4'd0);
  assign pass_on = in_valid_q & ~in_done_q & (in_hop_q != 4'd0);

  assign node_out_valid = in_valid_q;
  assign node_out_done  = in_done_q | serve;
  assign node_out_hop   = pass_on ? in_hop_q - 4'd1 : in_hop_q;
  assign node_out_write = in_write_q;
  assign node_out_addr  = in_addr_q;
  assign node_out_data  = (serve & ~in_write_q) ? read_data : in_data_q;

  ring_registers #(
    .NUM_STREAMS (NUM_STREAMS),
    .REVISION    (REVISION)
  ) u_registers (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .scan_en            (scan_en),
    .reg_write          (serve & in_write_q),
    .reg_addr           (in_addr_q),
    .reg_write_data     (in_data_q),
    .reg_read_data      (read_data),
    .clk                (clk),
    .core_reset         (core_reset),
    .hold_on_miss_ring  (hold_on_miss_ring),
    .tag_share          (tag_share),
    .stream_fault       (stream_fault),
    .stream_at_mmu      (stream_at_mmu),
    .tags_free          (tags_free),
    .slots_free         (slots_free),
    .count_copies       (count_copies),
    .count_faults       (count_faults),
    .count_replays      (count_replays),
    .count_replay_drops (count_replay_drops),
    .count_axi_errors   (count_axi_errors),
    .count_stray_rsp    (count_stray_rsp),
    .count_replay_wait  (count_replay_wait),
    .count_bad_desc     (count_bad_desc)
  );

endmodule
