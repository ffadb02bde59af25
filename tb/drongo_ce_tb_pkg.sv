// Drongo-CE testbench: shared types, reference model and port models
`timescale 1ns/1ps

package drongo_ce_tb_pkg;

  // Builds for another stream count define TB_NUM_STREAMS (tb/run.sh). The
  // sign-off builds without it, and the design keeps its default of 6.
`ifdef TB_NUM_STREAMS
  localparam int NUM_STREAMS = `TB_NUM_STREAMS;
`else
  localparam int NUM_STREAMS = 6;
`endif
  localparam int NUM_TAGS = 256;
  localparam int NUM_SLOTS = 256;
  // tag reserve of a stream with work, and tags one stream may hold (Tags)
  localparam int TAG_RESERVE = 3;
  localparam int STREAM_TAG_LIMIT = NUM_TAGS - TAG_RESERVE * (NUM_STREAMS - 1);
  localparam logic [15:0] ALL_STREAMS = 16'((32'd1 << NUM_STREAMS) - 1);
  localparam int RING_PERIOD_PS = 5000;
  localparam int SNAPSHOT_AGE_RING = 16;
  localparam int TAG_SHARE_RESET = 64;

  // Per-stream arrays take the 4-bit stream field's full range. Verilator 5.046 loses
  // pushes to a queue in an array whose size is not a power of two.
  localparam int STREAM_SLOTS = 16;

  // latency bounds under which full rate holds
  localparam int RATE_MMU_CYCLES = 64;
  localparam int RATE_READ_CYCLES = 256;
  localparam int RATE_WRITE_CYCLES = 128;

  typedef logic [511:0] block_t;
  typedef logic [63:0] strobe_t;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_TAG_SHARE = 8'h02;
  localparam logic [7:0] REG_STREAM_FAULT = 8'h10;
  localparam logic [7:0] REG_STREAM_AT_MMU = 8'h11;
  localparam logic [7:0] REG_TAGS_FREE = 8'h12;
  localparam logic [7:0] REG_SLOTS_FREE = 8'h13;
  localparam logic [7:0] REG_COUNT_COPIES = 8'h20;
  localparam logic [7:0] REG_COUNT_FAULTS = 8'h21;
  localparam logic [7:0] REG_COUNT_REPLAYS = 8'h22;
  localparam logic [7:0] REG_COUNT_REPLAY_DROPS = 8'h23;
  localparam logic [7:0] REG_COUNT_AXI_ERRORS = 8'h24;
  localparam logic [7:0] REG_COUNT_STRAY_RSP = 8'h25;
  localparam logic [7:0] REG_COUNT_REPLAY_WAIT = 8'h26;
  localparam logic [7:0] REG_COUNT_BAD_DESC = 8'h27;

  // counters kept by the reference model, in register order from 0x20
  typedef enum int {
    CNT_COPIES, CNT_FAULTS, CNT_REPLAYS, CNT_REPLAY_DROPS, CNT_AXI_ERRORS,
    CNT_STRAY_RSP, CNT_REPLAY_WAIT, CNT_BAD_DESC, CNT_NUM
  } counter_e;

  // translation state of a tag, as seen from the ports
  typedef enum int {
    TAG_FREE, TAG_AT_MMU, TAG_TRANSLATED, TAG_FAULT_UNSENT, TAG_FAULT_SENT, TAG_REPLAY
  } tag_state_e;

  // failure reporting
  int unsigned error_count = 0;
  string first_error = "";
  longint cycle = 0;
  longint ring_cycle = 0;

  // first error since the last mark, for the verdict of a directed phase
  int unsigned mark_count = 0;
  string first_error_since_mark = "";

  function automatic void fail(string msg);
    error_count++;
    if (error_count == 1) first_error = msg;
    if (error_count == mark_count + 1) first_error_since_mark = msg;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, msg);
  endfunction

  function automatic bit strobe_is_run(strobe_t s);
    strobe_t x;
    if (s == 0) return 0;
    x = s;
    while (!x[0]) x = x >> 1;
    return ((x & (x + 64'd1)) == 0);
  endfunction

  function automatic block_t byte_mask(strobe_t s);
    block_t m;
    for (int i = 0; i < 64; i++) m[8*i +: 8] = {8{s[i]}};
    return m;
  endfunction

  function automatic strobe_t span_strobe(int first, int last);
    strobe_t s = 0;
    for (int i = first; i <= last; i++) s[i] = 1'b1;
    return s;
  endfunction

  // descriptor fields
  typedef struct {
    int stream;
    bit semaphore;
    bit fence;
    longint unsigned src_va;
    longint unsigned dst_va;
    longint unsigned length;
    longint unsigned sem_va;
    logic [31:0] payload;
  } desc_t;

  function automatic logic [255:0] pack_desc(desc_t d, logic [255:0] filler);
    logic [255:0] v = filler;
    v[3:0] = d.stream[3:0];
    v[4] = d.semaphore;
    v[5] = d.fence;
    v[56:8] = d.src_va[48:0];
    v[105:57] = d.dst_va[48:0];
    v[137:106] = d.length[31:0];
    v[186:138] = d.sem_va[48:0];
    v[218:187] = d.payload;
    return v;
  endfunction

  function automatic desc_t unpack_desc(logic [255:0] v);
    desc_t d;
    d.stream = int'(v[3:0]);
    d.semaphore = v[4];
    d.fence = v[5];
    d.src_va = 64'(v[56:8]);
    d.dst_va = 64'(v[105:57]);
    d.length = 64'(v[137:106]);
    d.sem_va = 64'(v[186:138]);
    d.payload = v[218:187];
    return d;
  endfunction

  // values seen on the clk-side ports at one rising edge
  typedef struct {
    bit rst_n;
    logic desc_valid, desc_ready;
    logic req_valid, req_ready;
    logic [7:0] req_tag;
    logic [3:0] req_stream;
    logic [48:0] req_src_va, req_dst_va;
    logic rsp_ready;
    logic flt_valid, flt_ready;
    logic [127:0] flt_data;
    logic rpl_ready;
    logic arvalid;
    logic arready;
    logic [7:0] arid;
    logic [46:0] araddr;
    logic [7:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    logic rready;
    logic awvalid;
    logic [3:0] awid;
    logic [46:0] awaddr;
    logic [7:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    logic wvalid;
    block_t wdata;
    strobe_t wstrb;
    logic wlast;
    logic bready;
  } port_sample_t;

  // directed phases name a chunk by its stream and number
  function automatic longint chunk_key(int stream, int seq);
    return (longint'(stream) << 32) | longint'(seq);
  endfunction

  `include "rng.svh"
  `include "ref_records.svh"
  `include "ref_model.svh"
  `include "axi_memory.svh"
  `include "mmu_model.svh"
  `include "desc_source.svh"
  `include "ring_agent.svh"

endpackage
