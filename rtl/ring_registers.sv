// Ring registers and their crossings to clk. TAG_SHARE goes to the core
// through a handshake with a dirty bit, so a second write waits for the first
// to land and the core ends with the last value; it is sent again after every
// ring reset and whenever the core comes out of reset. The core side sends a
// snapshot of the status inputs and counters each time the previous one has
// been acknowledged, and reads on the ring are served from that snapshot.
module ring_registers #(
  parameter int NUM_STREAMS = 6,
  parameter int REVISION    = 1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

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

  localparam int          SNAPSHOT_WIDTH = 2 * NUM_STREAMS + 18 + 8 * 32;
  localparam logic [31:0] ID_VALUE       = {16'hDCE0, 8'(REVISION), 8'(NUM_STREAMS)};
  localparam logic [8:0]  TAG_SHARE_RESET = 9'd64;

  // snapshot reset: TAGS_FREE and SLOTS_FREE at 256, the rest 0
  localparam logic [SNAPSHOT_WIDTH-1:0] SNAPSHOT_RESET =
      {256'd0, 9'd256, 9'd256, (2 * NUM_STREAMS)'(0)};

  logic                      hold_on_miss_q;
  logic [8:0]                tag_share_q;
  logic                      tag_share_dirty_q;
  logic                      tag_share_busy;
  logic                      tag_share_send;
  logic [8:0]                tag_share_clamped;
  logic                      core_up_ring;
  logic                      core_up_seen_q;
  logic                      core_up_rise;
  logic [2:0]                core_up_q;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;
  logic [SNAPSHOT_WIDTH-1:0] ring_snapshot;
  logic [NUM_STREAMS-1:0]    snap_stream_fault;
  logic [NUM_STREAMS-1:0]    snap_stream_at_mmu;
  logic [8:0]                snap_tags_free;
  logic [8:0]                snap_slots_free;
  logic [31:0]               snap_count [8];

  // control registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hold_on_miss_q    <= 1'b0;
      tag_share_q       <= TAG_SHARE_RESET;
      tag_share_dirty_q <= 1'b1;
      core_up_seen_q    <= 1'b0;
    end else begin
      if (reg_write && reg_addr == 8'h01) begin
        hold_on_miss_q <= reg_write_data[0];
      end
      if (reg_write && reg_addr == 8'h02) begin
        tag_share_q <= reg_write_data[8:0];
      end
      tag_share_dirty_q <= (tag_share_dirty_q & ~tag_share_send) | (reg_write && reg_addr == 8'h02) | core_up_rise;
      core_up_seen_q    <= core_up_ring;
    end
  end

  assign hold_on_miss_ring = hold_on_miss_q;

  // TAG_SHARE to the core, at least 2
  assign tag_share_clamped = (tag_share_q < 9'd2) ? 9'd2 : tag_share_q;
  assign tag_share_send    = tag_share_dirty_q & ~tag_share_busy;

  sync_handshake #(
    .WIDTH       (9),
    .RESET_VALUE (TAG_SHARE_RESET)
  ) u_tag_share_sync (
    .src_clk     (ring_clk),
    .src_reset   (ring_reset),
    .src_send    (tag_share_dirty_q),
    .src_data    (tag_share_clamped),
    .src_busy    (tag_share_busy),
    .dst_clk     (clk),
    .dst_reset   (core_reset),
    .dst_valid   (),
    .dst_data    (tag_share),
    .test_enable (scan_en)
  );

  // The core's end of the handshake ignores requests for three cycles after
  // its reset, so we tell the ring side only after that.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_up_q <= 3'b000;
    end else begin
      core_up_q <= {core_up_q[1:0], 1'b1};
    end
  end

  sync_bit u_core_up_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (core_up_q[2]),
    .data_out (core_up_ring)
  );

  assign core_up_rise = core_up_ring & ~core_up_seen_q;

  // status snapshot from the core
  assign core_snapshot = {count_bad_desc, count_replay_wait, count_stray_rsp, count_axi_errors,
                          count_replay_drops, count_replays, count_faults, count_copies,
                          slots_free, tags_free, stream_at_mmu[NUM_STREAMS-1:0],
                          stream_fault[NUM_STREAMS-1:0]};

  // A source reset must outlast a request still in the ring side's
  // synchronizer: three ring cycles and three core cycles, 18 core cycles.
  sync_handshake #(
    .WIDTH         (SNAPSHOT_WIDTH),
    .RESET_VALUE   (SNAPSHOT_RESET),
    .GATE_DATA     (1'b1),
    .SOURCE_SETTLE (24)
  ) u_snapshot_sync (
    .src_clk     (clk),
    .src_reset   (core_reset),
    .src_send    (1'b1),
    .src_data    (core_snapshot),
    .src_busy    (),
    .dst_clk     (ring_clk),
    .dst_reset   (ring_reset),
    .dst_valid   (),
    .dst_data    (ring_snapshot),
    .test_enable (scan_en)
  );

  assign snap_stream_fault  = ring_snapshot[NUM_STREAMS-1:0];
  assign snap_stream_at_mmu = ring_snapshot[2*NUM_STREAMS-1:NUM_STREAMS];
  assign snap_tags_free     = ring_snapshot[2*NUM_STREAMS+8:2*NUM_STREAMS];
  assign snap_slots_free    = ring_snapshot[2*NUM_STREAMS+17:2*NUM_STREAMS+9];

  for (genvar i = 0; i < 8; i++) begin : g_count
    assign snap_count[i] = ring_snapshot[2*NUM_STREAMS+18+32*i +: 32];
  end

  // read decode
  always_comb begin
    reg_read_data = 32'd0;
    case (reg_addr)
      8'h00: reg_read_data = ID_VALUE;
      8'h01: reg_read_data = {31'd0, hold_on_miss_q};
      8'h02: reg_read_data = {23'd0, tag_share_q};
      8'h10: reg_read_data = 32'(snap_stream_fault);
      8'h11: reg_read_data = 32'(snap_stream_at_mmu);
      8'h12: reg_read_data = {23'd0, snap_tags_free};
      8'h13: reg_read_data = {23'd0, snap_slots_free};
      8'h20: reg_read_data = snap_count[0];
      8'h21: reg_read_data = snap_count[1];
      8'h22: reg_read_data = snap_count[2];
      8'h23: reg_read_data = snap_count[3];
      8'h24: reg_read_data = snap_count[4];
      8'h25: reg_read_data = snap_count[5];
      8'h26: reg_read_data = snap_count[6];
      8'h27: reg_read_data = snap_count[7];
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
