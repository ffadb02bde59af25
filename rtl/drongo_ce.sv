// Drongo-CE, the fault-replay copy queue of a GPU copy engine
module drongo_ce #(
  parameter int NUM_STREAMS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // translation
  output logic         mmu_req_valid,
  input  logic         mmu_req_ready,
  output logic [7:0]   mmu_req_tag,
  output logic [3:0]   mmu_req_stream,
  output logic [48:0]  mmu_req_src_va,
  output logic [48:0]  mmu_req_dst_va,
  input  logic         mmu_rsp_valid,
  output logic         mmu_rsp_ready,
  input  logic [7:0]   mmu_rsp_tag,
  input  logic         mmu_rsp_fault,
  input  logic [7:0]   mmu_rsp_code,
  input  logic [46:0]  mmu_rsp_src_pa,
  input  logic [46:0]  mmu_rsp_dst_pa,

  // fault records and replays
  output logic         mmu_flt_valid,
  input  logic         mmu_flt_ready,
  output logic [127:0] mmu_flt_data,
  input  logic         mmu_rpl_valid,
  output logic         mmu_rpl_ready,
  input  logic [15:0]  mmu_rpl_data,

  // AXI4 manager
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [7:0]   axi_arid,
  output logic [46:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [7:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [46:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_in_hop,
  input  logic         ring_in_write,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_done,
  output logic [3:0]   ring_out_hop,
  output logic         ring_out_write,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);

  localparam int N = NUM_STREAMS;

  // chains are stitched in layout
  assign scan_out = 16'd0;

  // core reset
  logic reset_hold;
  logic reset;
  logic port_gate;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_hold (reset_hold),
    .reset      (reset)
  );

  // reset_hold covers the synchronous reset too, so it alone gates the ports
  assign port_gate = reset_hold;

  // intake
  logic [N-1:0] queue_busy;
  logic         split_desc_valid;
  logic [3:0]   split_desc_stream;
  logic         split_desc_ready;
  logic         split_desc_done;
  logic [7:0]   split_desc_slot;
  logic         drain_desc_valid;
  logic [7:0]   drain_desc_slot;
  logic         drain_desc_ready;
  logic         drain_desc_done;
  logic         fault_desc_valid;
  logic [7:0]   fault_desc_slot;
  logic         fault_desc_ready;
  logic         fault_desc_done;
  logic [255:0] desc_read_data;
  logic         slot_free_valid;
  logic [7:0]   slot_free;
  logic [8:0]   slots_free;
  logic [31:0]  count_bad_desc;

  descriptor_intake #(.NUM_STREAMS(N)) u_intake (
    .clk               (clk),
    .reset             (reset),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .queue_busy        (queue_busy),
    .split_read_valid  (split_desc_valid),
    .split_read_stream (split_desc_stream),
    .split_read_ready  (split_desc_ready),
    .split_read_done   (split_desc_done),
    .split_read_slot   (split_desc_slot),
    .drain_read_valid  (drain_desc_valid),
    .drain_read_slot   (drain_desc_slot),
    .drain_read_ready  (drain_desc_ready),
    .drain_read_done   (drain_desc_done),
    .fault_read_valid  (fault_desc_valid),
    .fault_read_slot   (fault_desc_slot),
    .fault_read_ready  (fault_desc_ready),
    .fault_read_done   (fault_desc_done),
    .read_data         (desc_read_data),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .slots_free        (slots_free),
    .count_bad_desc    (count_bad_desc)
  );

  // splitter
  logic              hold_on_miss_ring;
  logic [8:0]        tag_share;
  logic [N-1:0]      stream_fault;
  logic [N-1:0]      stream_at_mmu;
  logic [8:0]        tags_free;
  logic              translated_valid;
  logic [7:0]        translated_tag;
  logic [3:0]        translated_stream;
  logic [2:0]        request_queue_count;
  logic              request_read_valid;
  logic [7:0]        request_read_tag;
  logic              request_read_ready;
  logic              request_read_done;
  logic [7:0]        request_read_slot;
  logic [31:0]       request_read_left;
  logic [1:0]        free_valid;
  logic [1:0][7:0]   free_tag;
  logic [1:0][3:0]   free_stream;
  logic              retire_valid;
  logic [3:0]        retire_stream;
  logic [7:0]        retire_tag;
  logic [N-1:0]      copy_avail;
  logic [N-1:0][7:0] copy_slot;
  logic              copy_take;
  logic [3:0]        copy_take_stream;
  logic              copy_done_valid;
  logic [3:0]        copy_done_stream;
  logic              cut_valid;
  logic [7:0]        cut_tag;
  logic [3:0]        cut_stream;
  logic [48:0]       cut_src;
  logic [48:0]       cut_dst;
  logic [7:0]        cut_slot;
  logic [31:0]       cut_left;
  logic              cut_two_beats;
  logic              cut_read;
  logic [5:0]        cut_read_block;
  logic              cut_release;
  logic              cut_page_start;
  logic              cut_last;
  logic              link_valid;
  logic [7:0]        link_tag;

  logic              handoff_valid;
  logic [3:0]        handoff_stream;

  splitter #(.NUM_STREAMS(N)) u_split (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .queue_busy           (queue_busy),
    .desc_read_valid      (split_desc_valid),
    .desc_read_stream     (split_desc_stream),
    .desc_read_ready      (split_desc_ready),
    .desc_read_done       (split_desc_done),
    .desc_read_slot       (split_desc_slot),
    .desc_read_data       (desc_read_data),
    .hold_on_miss_ring    (hold_on_miss_ring),
    .tag_share            (tag_share),
    .stream_fault         (stream_fault),
    .translated_valid     (translated_valid),
    .translated_stream    (translated_stream),
    .request_queue_count  (request_queue_count),
    .request_read_pending (request_read_valid),
    .free_valid           (free_valid),
    .free_tag             (free_tag),
    .free_stream          (free_stream),
    .retire_valid         (retire_valid),
    .retire_stream        (retire_stream),
    .retire_tag           (retire_tag),
    .handoff_valid        (handoff_valid),
    .handoff_stream       (handoff_stream),
    .copy_avail           (copy_avail),
    .copy_slot            (copy_slot),
    .copy_take            (copy_take),
    .copy_take_stream     (copy_take_stream),
    .copy_done_valid      (copy_done_valid),
    .copy_done_stream     (copy_done_stream),
    .slot_free_valid      (slot_free_valid),
    .slot_free            (slot_free),
    .cut_valid            (cut_valid),
    .cut_tag              (cut_tag),
    .cut_stream           (cut_stream),
    .cut_src              (cut_src),
    .cut_dst              (cut_dst),
    .cut_slot             (cut_slot),
    .cut_left             (cut_left),
    .cut_two_beats        (cut_two_beats),
    .cut_read             (cut_read),
    .cut_read_block       (cut_read_block),
    .cut_release          (cut_release),
    .cut_page_start       (cut_page_start),
    .cut_last             (cut_last),
    .link_valid           (link_valid),
    .link_tag             (link_tag),
    .stream_at_mmu        (stream_at_mmu),
    .tags_free            (tags_free)
  );

  // per-tag flags
  logic [7:0] flags_rsp_tag;
  logic [3:0] flags_rsp_stream;
  logic       flags_rsp_read;
  logic       flags_rsp_two_beats;
  logic [5:0] flags_rsp_src_block;
  logic       flags_rsp_page_start;
  logic       flags_rsp_release;
  logic [7:0] load_read_tag;
  logic       load_page_start;
  logic       load_replayed;
  logic       load_translated;
  logic [7:0] load_link;
  logic [7:0] flags_retire_tag;
  logic       flags_retire_last;
  logic       flags_retire_read;
  logic       flags_retire_release;
  logic [7:0] flags_retire_link;
  logic [7:0] credit_tag;
  logic [7:0] credit_link;
  logic       replayed_valid;
  logic [7:0] replayed_tag;

  tag_table u_tags (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cut_valid           (cut_valid),
    .cut_tag             (cut_tag),
    .cut_stream          (cut_stream),
    .cut_read            (cut_read),
    .cut_two_beats       (cut_two_beats),
    .cut_src_block       (cut_read_block),
    .cut_release         (cut_release),
    .cut_page_start      (cut_page_start),
    .cut_last            (cut_last),
    .link_valid          (link_valid),
    .link_tag            (link_tag),
    .translated_valid    (translated_valid),
    .translated_tag      (translated_tag),
    .replayed_valid      (replayed_valid),
    .replayed_tag        (replayed_tag),
    .response_tag        (flags_rsp_tag),
    .response_stream     (flags_rsp_stream),
    .response_read       (flags_rsp_read),
    .response_two_beats  (flags_rsp_two_beats),
    .response_src_block  (flags_rsp_src_block),
    .response_page_start (flags_rsp_page_start),
    .response_release    (flags_rsp_release),
    .load_tag            (load_read_tag),
    .load_page_start     (load_page_start),
    .load_replayed       (load_replayed),
    .load_translated     (load_translated),
    .load_link           (load_link),
    .credit_tag          (credit_tag),
    .credit_link         (credit_link),
    .retire_tag          (flags_retire_tag),
    .retire_last         (flags_retire_last),
    .retire_read         (flags_retire_read),
    .retire_release      (flags_retire_release),
    .retire_link         (flags_retire_link)
  );

  // chunk table
  logic        page_write_valid;
  logic [7:0]  page_write_tag;
  logic [34:0] page_write_pa;
  logic        page_write_ready;
  logic        page_read_valid;
  logic [7:0]  page_read_tag;
  logic [34:0] page_read_pa;

  chunk_table u_chunk (
    .clk                 (clk),
    .reset               (reset),
    .cut_valid           (cut_valid),
    .cut_tag             (cut_tag),
    .cut_slot            (cut_slot),
    .cut_left            (cut_left),
    .request_read_valid  (request_read_valid),
    .request_read_tag    (request_read_tag),
    .request_read_ready  (request_read_ready),
    .request_read_done   (request_read_done),
    .request_read_slot   (request_read_slot),
    .request_read_left   (request_read_left),
    .page_write_valid    (page_write_valid),
    .page_write_tag      (page_write_tag),
    .page_write_pa       (page_write_pa),
    .page_write_ready    (page_write_ready),
    .page_read_valid     (page_read_valid),
    .page_read_tag       (page_read_tag),
    .page_read_pa        (page_read_pa)
  );

  // translation
  logic        replay_valid;
  logic        replay_ready;
  logic [7:0]  replay_tag;
  logic [3:0]  replay_stream;
  logic [48:0] replay_src;
  logic [48:0] replay_dst;
  logic        ar_valid;
  logic        ar_ready;
  logic [7:0]  ar_tag;
  logic [46:6] ar_addr;
  logic        ar_two_beats;
  logic        xlate_fault_valid;
  logic        xlate_fault_ready;
  logic [7:0]  xlate_fault_tag;
  logic [3:0]  xlate_fault_stream;
  logic [7:0]  xlate_fault_code;
  logic        xlate_fault_release;
  logic [31:0] count_stray_rsp;

  translation #(.NUM_STREAMS(N)) u_xlate (
    .clk               (clk),
    .reset             (reset),
    .port_gate         (port_gate),
    .cut_valid         (cut_valid),
    .cut_tag           (cut_tag),
    .cut_stream        (cut_stream),
    .cut_src           (cut_src),
    .cut_dst           (cut_dst),
    .queue_count       (request_queue_count),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_tag        (replay_tag),
    .replay_stream     (replay_stream),
    .replay_src        (replay_src),
    .replay_dst        (replay_dst),
    .mmu_req_valid     (mmu_req_valid),
    .mmu_req_ready     (mmu_req_ready),
    .mmu_req_tag       (mmu_req_tag),
    .mmu_req_stream    (mmu_req_stream),
    .mmu_req_src_va    (mmu_req_src_va),
    .mmu_req_dst_va    (mmu_req_dst_va),
    .mmu_rsp_valid     (mmu_rsp_valid),
    .mmu_rsp_ready     (mmu_rsp_ready),
    .mmu_rsp_tag       (mmu_rsp_tag),
    .mmu_rsp_fault     (mmu_rsp_fault),
    .mmu_rsp_code      (mmu_rsp_code),
    .mmu_rsp_src_pa    (mmu_rsp_src_pa),
    .mmu_rsp_dst_pa    (mmu_rsp_dst_pa),
    .flags_tag         (flags_rsp_tag),
    .flags_stream      (flags_rsp_stream),
    .flags_read        (flags_rsp_read),
    .flags_two_beats   (flags_rsp_two_beats),
    .flags_src_block   (flags_rsp_src_block),
    .flags_page_start  (flags_rsp_page_start),
    .flags_release     (flags_rsp_release),
    .translated_valid  (translated_valid),
    .translated_tag    (translated_tag),
    .translated_stream (translated_stream),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_tag            (ar_tag),
    .ar_addr           (ar_addr),
    .ar_two_beats      (ar_two_beats),
    .page_write_valid  (page_write_valid),
    .page_write_ready  (page_write_ready),
    .page_write_tag    (page_write_tag),
    .page_write_pa     (page_write_pa),
    .fault_valid       (xlate_fault_valid),
    .fault_ready       (xlate_fault_ready),
    .fault_tag         (xlate_fault_tag),
    .fault_stream      (xlate_fault_stream),
    .fault_code        (xlate_fault_code),
    .fault_release     (xlate_fault_release),
    .stream_fault      (stream_fault),
    .count_stray_rsp   (count_stray_rsp)
  );

  // fault log
  logic        error_valid;
  logic        error_ready;
  logic [7:0]  error_tag;
  logic [3:0]  error_stream;
  logic [1:0]  error_kind;
  logic [1:0]  error_resp;
  logic        error_release;
  logic [31:0] count_faults;
  logic [31:0] count_replays;
  logic [31:0] count_replay_drops;
  logic [31:0] count_axi_errors;

  fault_log u_fault (
    .clk                 (clk),
    .reset               (reset),
    .port_gate           (port_gate),
    .xlate_valid         (xlate_fault_valid),
    .xlate_ready         (xlate_fault_ready),
    .xlate_tag           (xlate_fault_tag),
    .xlate_stream        (xlate_fault_stream),
    .xlate_code          (xlate_fault_code),
    .xlate_release       (xlate_fault_release),
    .error_valid         (error_valid),
    .error_ready         (error_ready),
    .error_tag           (error_tag),
    .error_stream        (error_stream),
    .error_kind          (error_kind),
    .error_resp          (error_resp),
    .error_release       (error_release),
    .request_read_valid  (request_read_valid),
    .request_read_tag    (request_read_tag),
    .request_read_ready  (request_read_ready),
    .request_read_done   (request_read_done),
    .request_read_slot   (request_read_slot),
    .request_read_left   (request_read_left),
    .desc_read_valid     (fault_desc_valid),
    .desc_read_slot      (fault_desc_slot),
    .desc_read_ready     (fault_desc_ready),
    .desc_read_done      (fault_desc_done),
    .desc_read_data      (desc_read_data),
    .mmu_flt_valid       (mmu_flt_valid),
    .mmu_flt_ready       (mmu_flt_ready),
    .mmu_flt_data        (mmu_flt_data),
    .mmu_rpl_valid       (mmu_rpl_valid),
    .mmu_rpl_ready       (mmu_rpl_ready),
    .mmu_rpl_data        (mmu_rpl_data),
    .replay_valid        (replay_valid),
    .replay_ready        (replay_ready),
    .replay_tag          (replay_tag),
    .replay_stream       (replay_stream),
    .replay_src          (replay_src),
    .replay_dst          (replay_dst),
    .replayed_valid      (replayed_valid),
    .replayed_tag        (replayed_tag),
    .free_valid          (free_valid[1]),
    .free_tag            (free_tag[1]),
    .free_stream         (free_stream[1]),
    .count_faults        (count_faults),
    .count_replays       (count_replays),
    .count_replay_drops  (count_replay_drops),
    .count_axi_errors    (count_axi_errors)
  );

  // chunks retired with an AXI error, for the fence
  assign handoff_valid  = error_valid & error_ready;
  assign handoff_stream = error_stream;

  // read issue
  logic         beat_ready;
  logic         beat_taken;
  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic         beat_bank;
  logic [511:0] beat_data;
  logic [1:0]   flags_read_resp;

  read_issue u_read (
    .clk          (clk),
    .reset        (reset),
    .port_gate    (port_gate),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_tag       (ar_tag),
    .ar_addr      (ar_addr),
    .ar_two_beats (ar_two_beats),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .beat_ready   (beat_ready),
    .beat_taken   (beat_taken),
    .beat_valid   (beat_valid),
    .beat_tag     (beat_tag),
    .beat_bank    (beat_bank),
    .beat_data    (beat_data),
    .error_tag    (flags_retire_tag),
    .error_read   (flags_retire_read),
    .error_resp   (flags_read_resp)
  );

  // reorder buffer
  logic              op_valid;
  logic [3:0]        op_stream;
  logic [1:0]        op_kind;
  logic [7:0]        op_tag;
  logic              op_bank;
  logic [6:0]        op_count;
  logic [5:0]        op_offset;
  logic              op_chunk_end;
  logic              op_split;
  logic [5:0]        op_rotation;
  logic [5:0]        op_block;
  logic [31:0]       op_payload;
  logic [1:0]        op_status;
  logic [34:0]       op_page;
  logic [511:0]      rob_data;
  logic [1:0]        commit_skid;
  logic [1:0][7:0]   commit_skid_tag;
  logic [1:0]        commit_direct;
  logic [7:0]        commit_direct_tag;
  logic [1:0]        load_present;
  logic              next_read_bank;
  logic              later_read_bank;
  logic [1:0][3:0]   skid_kept;
  logic [1:0]        skid_push;

  reorder_buffer u_rob (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_bank      (beat_bank),
    .beat_data      (beat_data),
    .beat_taken     (beat_taken),
    .beat_ready     (beat_ready),
    .read_valid     (op_valid & (op_kind == 2'd0)),
    .read_tag       (op_tag),
    .read_bank      (op_bank),
    .read_data      (rob_data),
    .next_read_bank  (next_read_bank),
    .later_read_bank (later_read_bank),
    .skid_kept       (skid_kept),
    .skid_push       (skid_push),
    .commit_skid       (commit_skid),
    .commit_skid_tag   (commit_skid_tag),
    .commit_direct     (commit_direct),
    .commit_direct_tag (commit_direct_tag),
    .clear_valid    (cut_valid),
    .clear_tag      (cut_tag),
    .lookup_tag     (load_read_tag),
    .lookup_present (load_present)
  );

  // drain
  logic [N-1:0]      pointer_valid;
  logic [N-1:0][7:0] pointer_tag;
  logic [N-1:0][1:0] copy_status;
  logic [N-1:0]      credit_ok;
  logic              stage_hold;
  logic [31:0]       count_replay_wait;

  drain #(.NUM_STREAMS(N)) u_drain (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .append_valid      (cut_valid),
    .append_stream     (cut_stream),
    .append_tag        (cut_tag),
    .load_read_tag     (load_read_tag),
    .load_page_start   (load_page_start),
    .load_replayed     (load_replayed),
    .load_translated   (load_translated),
    .load_link         (load_link),
    .load_present      (load_present),
    .commit_skid       (commit_skid),
    .commit_skid_tag   (commit_skid_tag),
    .commit_direct     (commit_direct),
    .commit_direct_tag (commit_direct_tag),
    .skid_kept         (skid_kept),
    .skid_push         (skid_push),
    .translated_valid  (translated_valid),
    .translated_tag    (translated_tag),
    .replayed_valid    (replayed_valid),
    .replayed_tag      (replayed_tag),
    .pa_read_valid     (page_read_valid),
    .pa_read_tag       (page_read_tag),
    .pa_read_data      (page_read_pa),
    .copy_avail        (copy_avail),
    .copy_slot         (copy_slot),
    .copy_take         (copy_take),
    .copy_take_stream  (copy_take_stream),
    .desc_read_valid   (drain_desc_valid),
    .desc_read_slot    (drain_desc_slot),
    .desc_read_ready   (drain_desc_ready),
    .desc_read_done    (drain_desc_done),
    .desc_read_data    (desc_read_data),
    .retire_valid      (pointer_valid),
    .retire_tag        (pointer_tag),
    .copy_status       (copy_status),
    .credit_ok         (credit_ok),
    .hold              (stage_hold),
    .next_read_bank    (next_read_bank),
    .later_read_bank   (later_read_bank),
    .op_valid          (op_valid),
    .op_stream         (op_stream),
    .op_kind           (op_kind),
    .op_tag            (op_tag),
    .op_bank           (op_bank),
    .op_count          (op_count),
    .op_offset         (op_offset),
    .op_chunk_end      (op_chunk_end),
    .op_split          (op_split),
    .op_rotation       (op_rotation),
    .op_block          (op_block),
    .op_payload        (op_payload),
    .op_status         (op_status),
    .op_page           (op_page),
    .count_replay_wait (count_replay_wait)
  );

  // align
  logic         write_valid;
  logic [511:0] write_data;
  logic [5:0]   write_first;
  logic [5:0]   write_last;
  logic [46:0]  write_addr;
  logic [3:0]   write_stream;
  logic [1:0]   write_retire;
  logic         drop_valid;
  logic [3:0]   drop_stream;

  align_merge #(.NUM_STREAMS(N)) u_align (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_stream    (op_stream),
    .op_kind      (op_kind),
    .op_offset    (op_offset),
    .op_count     (op_count),
    .op_chunk_end (op_chunk_end),
    .op_split     (op_split),
    .op_rotation  (op_rotation),
    .op_block     (op_block),
    .op_payload   (op_payload),
    .op_status    (op_status),
    .op_page      (op_page),
    .rob_data     (rob_data),
    .beat_valid   (write_valid),
    .beat_data    (write_data),
    .beat_first   (write_first),
    .beat_last    (write_last),
    .beat_addr    (write_addr),
    .beat_stream  (write_stream),
    .beat_retire  (write_retire),
    .drop_valid   (drop_valid),
    .drop_stream  (drop_stream)
  );

  // write staging
  logic       aw_issued;
  logic [3:0] aw_issued_stream;
  logic [1:0] aw_issued_retire;

  write_stage u_stage (
    .clk              (clk),
    .reset            (reset),
    .reset_hold       (reset_hold),
    .scan_en          (scan_en),
    .in_valid         (write_valid),
    .in_data          (write_data),
    .in_first_byte    (write_first),
    .in_last_byte     (write_last),
    .in_addr          (write_addr),
    .in_stream        (write_stream),
    .in_retire        (write_retire),
    .hold             (stage_hold),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .aw_issued        (aw_issued),
    .aw_issued_stream (aw_issued_stream),
    .aw_issued_retire (aw_issued_retire)
  );

  // completion
  logic [31:0] count_copies;

  completion #(.NUM_STREAMS(N)) u_complete (
    .clk              (clk),
    .reset            (reset),
    .port_gate        (port_gate),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .aw_issued        (aw_issued),
    .aw_issued_stream (aw_issued_stream),
    .aw_issued_retire (aw_issued_retire),
    .grant_valid      (op_valid),
    .grant_stream     (op_stream),
    .drop_valid       (drop_valid),
    .drop_stream      (drop_stream),
    .credit_ok        (credit_ok),
    .append_valid     (cut_valid),
    .append_stream    (cut_stream),
    .append_tag       (cut_tag),
    .credit_tag       (credit_tag),
    .credit_link      (credit_link),
    .flags_tag        (flags_retire_tag),
    .flags_last       (flags_retire_last),
    .flags_release    (flags_retire_release),
    .flags_link       (flags_retire_link),
    .flags_read_resp  (flags_read_resp),
    .retire_valid     (retire_valid),
    .retire_stream    (retire_stream),
    .retire_tag       (retire_tag),
    .free_valid       (free_valid[0]),
    .free_tag         (free_tag[0]),
    .free_stream      (free_stream[0]),
    .error_valid      (error_valid),
    .error_ready      (error_ready),
    .error_tag        (error_tag),
    .error_stream     (error_stream),
    .error_kind       (error_kind),
    .error_resp       (error_resp),
    .error_release    (error_release),
    .copy_done_valid  (copy_done_valid),
    .copy_done_stream (copy_done_stream),
    .pointer_valid    (pointer_valid),
    .pointer_tag      (pointer_tag),
    .copy_status      (copy_status),
    .count_copies     (count_copies)
  );

  // register ring
  logic [11:0] status_fault;
  logic [11:0] status_at_mmu;

  assign status_fault  = 12'(stream_fault);
  assign status_at_mmu = 12'(stream_at_mmu);

  logic        ring_reset;
  logic        node_out_valid;
  logic        node_out_done;
  logic [3:0]  node_out_hop;
  logic        node_out_write;
  logic [7:0]  node_out_addr;
  logic [31:0] node_out_data;

  ring_node #(.NUM_STREAMS(N)) u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_done       (ring_in_done),
    .ring_in_hop        (ring_in_hop),
    .ring_in_write      (ring_in_write),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .node_out_valid     (node_out_valid),
    .node_out_done      (node_out_done),
    .node_out_hop       (node_out_hop),
    .node_out_write     (node_out_write),
    .node_out_addr      (node_out_addr),
    .node_out_data      (node_out_data),
    .clk                (clk),
    .core_reset         (reset),
    .hold_on_miss_ring  (hold_on_miss_ring),
    .tag_share          (tag_share),
    .stream_fault       (status_fault),
    .stream_at_mmu      (status_at_mmu),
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

  // ring pipeline stage at the east edge
  ring_stage u_ring_stage (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .in_valid       (node_out_valid),
    .in_done        (node_out_done),
    .in_hop         (node_out_hop),
    .in_write       (node_out_write),
    .in_addr        (node_out_addr),
    .in_data        (node_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_done  (ring_out_done),
    .ring_out_hop   (ring_out_hop),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

endmodule
