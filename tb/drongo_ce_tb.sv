// Drongo-CE self-checking testbench
`timescale 1ns/1ps

module drongo_ce_tb;
  import drongo_ce_tb_pkg::*;

  // clocks and resets
  real period_ns;
  int unsigned seed;
  string test_name;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // descriptor port
  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_data;

  // MMU ports
  logic mmu_req_valid, mmu_req_ready;
  logic [7:0] mmu_req_tag;
  logic [3:0] mmu_req_stream;
  logic [48:0] mmu_req_src_va, mmu_req_dst_va;
  logic mmu_rsp_valid, mmu_rsp_ready;
  logic [7:0] mmu_rsp_tag;
  logic mmu_rsp_fault;
  logic [7:0] mmu_rsp_code;
  logic [46:0] mmu_rsp_src_pa, mmu_rsp_dst_pa;
  logic mmu_flt_valid, mmu_flt_ready;
  logic [127:0] mmu_flt_data;
  logic mmu_rpl_valid, mmu_rpl_ready;
  logic [15:0] mmu_rpl_data;

  // AXI4
  logic axi_arvalid, axi_arready;
  logic [7:0] axi_arid;
  logic [46:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid, axi_rready;
  logic [7:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid, axi_awready;
  logic [3:0] axi_awid;
  logic [46:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid, axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid, axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;

  // register ring
  logic ring_in_valid, ring_in_done, ring_in_write;
  logic [3:0] ring_in_hop;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid, ring_out_done, ring_out_write;
  logic [3:0] ring_out_hop;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic [15:0] scan_out;

`ifdef TB_NUM_STREAMS
  drongo_ce #(.NUM_STREAMS(NUM_STREAMS)) dut (
`else
  drongo_ce dut (
`endif
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_tag(mmu_req_tag),
    .mmu_req_stream(mmu_req_stream), .mmu_req_src_va(mmu_req_src_va), .mmu_req_dst_va(mmu_req_dst_va),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_tag(mmu_rsp_tag),
    .mmu_rsp_fault(mmu_rsp_fault), .mmu_rsp_code(mmu_rsp_code), .mmu_rsp_src_pa(mmu_rsp_src_pa),
    .mmu_rsp_dst_pa(mmu_rsp_dst_pa),
    .mmu_flt_valid(mmu_flt_valid), .mmu_flt_ready(mmu_flt_ready), .mmu_flt_data(mmu_flt_data),
    .mmu_rpl_valid(mmu_rpl_valid), .mmu_rpl_ready(mmu_rpl_ready), .mmu_rpl_data(mmu_rpl_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid), .axi_bresp(axi_bresp),
    .ring_in_valid(ring_in_valid), .ring_in_done(ring_in_done), .ring_in_hop(ring_in_hop),
    .ring_in_write(ring_in_write), .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_done(ring_out_done), .ring_out_hop(ring_out_hop),
    .ring_out_write(ring_out_write), .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data)
  );

  // models
  RefModel ref_model;
  AxiMemory memory;
  MmuModel mmu;
  DescSource source;
  RingAgent ring;
  Rng test_rng;
  bit models_ready = 0;

  // values on the input ports
  axi_drive_t axi_q;
  mmu_drive_t mmu_q;
  desc_drive_t desc_q;
  flit_t ring_q;
  real ring_period_ns;

  // The hub and the MMU are reset with the core, so their valids drop with rst_n
  assign axi_arready = axi_q.arready & rst_n;
  assign axi_rvalid = axi_q.rvalid & rst_n;
  assign axi_rid = axi_q.rid;
  assign axi_rdata = axi_q.rdata;
  assign axi_rresp = axi_q.rresp;
  assign axi_rlast = axi_q.rlast;
  assign axi_awready = axi_q.awready & rst_n;
  assign axi_wready = axi_q.wready & rst_n;
  assign axi_bvalid = axi_q.bvalid & rst_n;
  assign axi_bid = axi_q.bid;
  assign axi_bresp = axi_q.bresp;
  assign mmu_req_ready = mmu_q.req_ready & rst_n;
  assign mmu_rsp_valid = mmu_q.rsp_valid & rst_n;
  assign mmu_rsp_tag = mmu_q.rsp_tag;
  assign mmu_rsp_fault = mmu_q.rsp_fault;
  assign mmu_rsp_code = mmu_q.rsp_code;
  assign mmu_rsp_src_pa = mmu_q.rsp_src_pa;
  assign mmu_rsp_dst_pa = mmu_q.rsp_dst_pa;
  assign mmu_flt_ready = mmu_q.flt_ready & rst_n;
  assign mmu_rpl_valid = mmu_q.rpl_valid & rst_n;
  assign mmu_rpl_data = mmu_q.rpl_data;
  assign desc_valid = desc_q.valid;
  assign desc_data = desc_q.data;
  assign ring_in_valid = ring_q.valid;
  assign ring_in_done = ring_q.done;
  assign ring_in_hop = ring_q.hop;
  assign ring_in_write = ring_q.write;
  assign ring_in_addr = ring_q.addr;
  assign ring_in_data = ring_q.data;

  // ------------------------------------------------------------------ core reset phases

  // Edges counted from the fall and from the rise of rst_n. The core takes transfers from
  // the fifth edge after the rise, the first edge after it has left reset.
  int fall_edges = 0;
  int rise_edges = 0;
  bit core_up = 0;
  bit in_core_reset = 1;
  bit first_reset_done = 0;
  longint core_up_cycle = -1;
  bit desc_ready_free_check = 0;
  bit expect_desc_at_exit = 0;
  longint desc_high_edges = 0;

  // rate windows
  bit measuring = 0;
  longint window_cycles;
  longint window_r;
  longint window_w;
  longint run_r;
  longint run_w;
  longint window_r_stall;
  longint window_r_idle;
  longint window_w_idle;
  longint window_w_idle_waiting;
  longint window_w_gap;
  longint window_w_gap_max;
  longint window_w_gap_end;
  longint window_tags;
  longint window_reads;

  // Reorder skid watch. From the R beats alone it keeps every state of the two
  // skids and the drain's bank plan that the drain's bank choice allows, taking
  // the drain's reads and asks_q as free. A beat taken on R enters its bank a
  // cycle later. axi_rready must agree with the ready rule for at least one
  // kept state, and states that disagree are dropped.
  localparam int SKID_ENTRIES = 9;
  localparam int SKID_STATES = (SKID_ENTRIES + 1) * (SKID_ENTRIES + 1) * 8;
  bit skid_states[SKID_STATES];
  bit skid_arrival[2];
  int skid_bound_max;
  int rready_falls;
  logic rready_prev;

  // plan bits: bank read this cycle, request_bank_q, prepare_bank_q
  function automatic int skid_state(int count0, int count1, bit [2:0] plan);
    return (count0 * (SKID_ENTRIES + 1) + count1) * 8 + int'(plan);
  endfunction

  function automatic void skid_clear();
    foreach (skid_states[i]) skid_states[i] = 0;
    for (int plan = 1; plan < 7; plan++) skid_states[skid_state(0, 0, 3'(plan))] = 1;
    skid_arrival[0] = 0;
    skid_arrival[1] = 0;
    rready_prev = 1'b0;
  endfunction

  function automatic void skid_watch(logic rready, bit r_fired, int r_bank);
    bit agree[SKID_STATES];
    bit next[SKID_STATES];
    int taken = int'(skid_arrival[0] || skid_arrival[1]);
    int agreeing = 0;

    if (rready_prev === 1'b1 && rready === 1'b0) rready_falls++;
    rready_prev = rready;

    // states whose ready rule gives the port's value
    foreach (skid_states[i]) begin
      int count[2] = '{i / 8 / (SKID_ENTRIES + 1), i / 8 % (SKID_ENTRIES + 1)};
      bit [2:0] plan = 3'(i % 8);
      bit ready = 1;
      agree[i] = 0;
      if (!skid_states[i]) continue;
      for (int b = 0; b < 2; b++)
        if (count[b] + taken + int'(plan[0] == b && plan[1] == b) > SKID_ENTRIES) ready = 0;
      if (ready == rready) begin
        agree[i] = 1;
        agreeing++;
      end
    end

    // A drain that reads nothing keeps every skid nearly empty, so only a low
    // ready can leave no state.
    if (agreeing == 0) begin
      int most = 0;
      foreach (skid_states[i]) if (skid_states[i] && i / 8 / (SKID_ENTRIES + 1) > most) most = i / 8 / (SKID_ENTRIES + 1);
      foreach (skid_states[i]) if (skid_states[i] && i / 8 % (SKID_ENTRIES + 1) > most) most = i / 8 % (SKID_ENTRIES + 1);
      fail($sformatf("axi_rready %b in cycle %0d while every skid state that the R beats allow leaves room (at most %0d of %0d entries, %0d R beat before)",
                     rready, cycle, most, SKID_ENTRIES, taken));
      agree = skid_states;
    end

    // one cycle: the drain reads the planned bank or nothing, and asks_q is free
    foreach (next[i]) next[i] = 0;
    foreach (agree[i]) begin
      int count[2] = '{i / 8 / (SKID_ENTRIES + 1), i / 8 % (SKID_ENTRIES + 1)};
      bit [2:0] plan = 3'(i % 8);
      if (!agree[i]) continue;
      for (int read = 0; read < 2; read++) begin
        int after[2];
        int prepared = plan[2];
        for (int b = 0; b < 2; b++) begin
          bit busy = read == 1 && plan[0] == b;
          bit push = skid_arrival[b] && (busy || count[b] > 0);
          bit pop = count[b] > 0 && !busy;
          after[b] = count[b] + int'(push) - int'(pop);
        end
        // a skid never holds more than SKID_ENTRIES
        if (after[0] > SKID_ENTRIES || after[1] > SKID_ENTRIES) continue;
        for (int asks = 0; asks < 2; asks++) begin
          bit repeat_bank;
          if (asks == 1 && plan[0] == plan[1]) continue;
          repeat_bank = plan[1] != plan[2] && after[1 - prepared] > after[prepared] &&
                        (after[1 - prepared] >= SKID_ENTRIES - 1 || asks == 1);
          next[skid_state(after[0], after[1], {repeat_bank ? plan[2] : !plan[2], plan[2], plan[1]})] = 1;
        end
      end
    end
    skid_states = next;

    // largest count of any kept state
    foreach (skid_states[i]) begin
      if (!skid_states[i]) continue;
      if (i / 8 / (SKID_ENTRIES + 1) > skid_bound_max) skid_bound_max = i / 8 / (SKID_ENTRIES + 1);
      if (i / 8 % (SKID_ENTRIES + 1) > skid_bound_max) skid_bound_max = i / 8 % (SKID_ENTRIES + 1);
    end
    skid_arrival[0] = r_fired && r_bank == 0;
    skid_arrival[1] = r_fired && r_bank == 1;
  endfunction

  function automatic port_sample_t sample();
    port_sample_t p;
    p.rst_n = rst_n;
    p.desc_valid = desc_valid;
    p.desc_ready = desc_ready;
    p.req_valid = mmu_req_valid;
    p.req_ready = mmu_req_ready;
    p.req_tag = mmu_req_tag;
    p.req_stream = mmu_req_stream;
    p.req_src_va = mmu_req_src_va;
    p.req_dst_va = mmu_req_dst_va;
    p.rsp_ready = mmu_rsp_ready;
    p.flt_valid = mmu_flt_valid;
    p.flt_ready = mmu_flt_ready;
    p.flt_data = mmu_flt_data;
    p.rpl_ready = mmu_rpl_ready;
    p.arvalid = axi_arvalid;
    p.arready = axi_arready;
    p.arid = axi_arid;
    p.araddr = axi_araddr;
    p.arlen = axi_arlen;
    p.arsize = axi_arsize;
    p.arburst = axi_arburst;
    p.rready = axi_rready;
    p.awvalid = axi_awvalid;
    p.awid = axi_awid;
    p.awaddr = axi_awaddr;
    p.awlen = axi_awlen;
    p.awsize = axi_awsize;
    p.awburst = axi_awburst;
    p.wvalid = axi_wvalid;
    p.wdata = axi_wdata;
    p.wstrb = axi_wstrb;
    p.wlast = axi_wlast;
    p.bready = axi_bready;
    return p;
  endfunction

  function automatic void check_quiet_outputs(string when);
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 ||
        axi_bready !== 1'b0 || mmu_req_valid !== 1'b0 || mmu_rsp_ready !== 1'b0 || mmu_flt_valid !== 1'b0 ||
        mmu_rpl_ready !== 1'b0)
      fail($sformatf("%s: AXI4 or MMU valid/ready high (arvalid %b awvalid %b wvalid %b rready %b bready %b req %b rsp_ready %b flt %b rpl_ready %b)",
                     when, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, mmu_req_valid,
                     mmu_rsp_ready, mmu_flt_valid, mmu_rpl_ready));
  endfunction

  always @(posedge clk) begin
    port_sample_t p;
    bit up_now;
    int open_copies;
    int free_slots;
    cycle++;
    p = sample();
    if (trace_cycles > 0 && cycle >= trace_from && cycle < trace_from + trace_cycles) trace_ports();

    // reset phase of this edge
    if (rst_n !== 1'b1) begin
      if (core_up || rise_edges > 0) fall_edges = 0;
      fall_edges++;
      rise_edges = 0;
      if (core_up || !in_core_reset) ref_model.core_reset();
      core_up = 0;
      in_core_reset = 1;
    end else if (!core_up) begin
      rise_edges++;
      if (rise_edges >= 5) begin
        core_up = 1;
        in_core_reset = 0;
        first_reset_done = 1;
        core_up_cycle = cycle;
        ref_model.tag_share_settled = cycle + ring.core_cycles(SNAPSHOT_AGE_RING + 2) + 8;
      end
    end
    up_now = core_up;

    // nothing moves while the core is in reset, once the reset has acted
    if (!up_now && (first_reset_done || fall_edges >= 8)) begin
      check_quiet_outputs($sformatf("core reset, edge %0d after the %s of rst_n", rst_n ? rise_edges : fall_edges,
                                    rst_n ? "rise" : "fall"));
      if ((fall_edges >= 3 || rise_edges > 0) && desc_ready !== 1'b0)
        fail($sformatf("desc_ready high in core reset (edge %0d after the %s of rst_n)",
                       rst_n ? rise_edges : fall_edges, rst_n ? "rise" : "fall"));
    end

    if (up_now) begin
      if (mmu_rpl_ready !== 1'b1) fail("mmu_rpl_ready low while the core is out of reset");
      if (axi_bready !== 1'b1) fail("axi_bready low while the core is out of reset");
      if (cycle == core_up_cycle && expect_desc_at_exit && !(desc_valid === 1'b1 && desc_ready === 1'b1))
        fail($sformatf("no descriptor taken in the first cycle out of reset (desc_valid %b desc_ready %b)", desc_valid,
                       desc_ready));

      // slots: none free means ready low; a slot free for eight cycles means ready high
      open_copies = ref_model.open_copies();
      if (open_copies >= NUM_SLOTS && desc_ready === 1'b1)
        fail($sformatf("desc_ready high with %0d copies holding slots", open_copies));
      free_slots = ref_model.slots_free_since(cycle, 9);
      if (desc_ready_free_check && free_slots > 0 && desc_ready !== 1'b1)
        fail($sformatf("desc_ready low with %0d slots free for at least eight cycles", free_slots));
    end

    // The simulator may move a plain read of a class member ahead of an earlier method
    // call in this block, so whatever is read after a step comes back from a call.
    if (models_ready) begin
      bit [1:0] fired;
      p.rst_n = up_now;
      mmu.step(p);
      fired = memory.step(p);
      source.step(p.desc_ready, up_now);
      ref_model.end_cycle(cycle, !up_now);
      ref_model.note_response_wait(cycle, p.arvalid === 1'b1 && p.arready !== 1'b1);
      if (p.req_valid === 1'b1 && p.req_ready !== 1'b1) ref_model.note_request_busy(cycle);
      if (up_now) skid_watch(p.rready, fired[0], memory.last_r_bank());
      else skid_clear();
      if (fired[0]) run_r++;
      if (fired[1]) run_w++;
      if (measuring) begin
        window_cycles++;
        if (fired[0]) window_r++;
        if (fired[1]) window_w++;
        if (axi_rvalid && !axi_rready) window_r_stall++;
        if (!axi_rvalid) window_r_idle++;
        if (axi_wvalid) window_w_gap = 0;
        else begin
          window_w_idle++;
          window_w_gap++;
          if (window_w_gap > window_w_gap_max) begin
            window_w_gap_max = window_w_gap;
            window_w_gap_end = cycle;
          end
          if (ref_model.longest_waiting_write(cycle) >= 10) window_w_idle_waiting++;
          if (debug_w_idle) $display("W idle at cycle %0d%s", cycle, ref_model.waiting_writes(cycle));
        end
        window_tags += ref_model.tags_held();
        window_reads += memory.outstanding_reads();
      end
      if (p.desc_ready === 1'b1) desc_high_edges++;
    end
  end

  // Inputs change a fifth of a period after the edge, never at it. Flops on gated
  // clocks see the edge a delta later and would take values driven at the edge itself.
  // The models' drive fields change only inside step(), at the edge.
  always @(posedge clk)
    if (models_ready) begin
      #(period_ns / 5.0);
      axi_q = memory.drive;
      mmu_q = mmu.drive;
      desc_q = source.drive;
    end

  // desc_ready may change only on a clock edge, never with the asynchronous reset
  realtime last_clk_edge = 0;
  always @(posedge clk) last_clk_edge = $realtime;
  always @(desc_ready)
    if (models_ready && first_reset_done && $realtime != last_clk_edge)
      fail($sformatf("desc_ready changed to %b between clock edges", desc_ready));

  // port trace for a window of cycles: +trace_from=N +trace_cycles=M
  int debug_tag;
  int latency_limit;
  bit phases_only;
  bit debug_w_idle;
  longint trace_from = 0;
  longint trace_cycles = 0;

  function automatic void trace_ports();
    $display("trace %0d: desc %b%b req %b%b tag %0d rsp %b%b tag %0d | ar %b%b id %0d a %0h len %0d | r %b%b id %0d last %b | aw %b%b id %0d a %0h | w %b%b strb %h | b %b%b id %0d | flt %b%b rpl %b%b | open %0d",
             cycle, desc_valid, desc_ready, mmu_req_valid, mmu_req_ready, mmu_req_tag, mmu_rsp_valid, mmu_rsp_ready,
             mmu_rsp_tag, axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_rvalid, axi_rready, axi_rid,
             axi_rlast, axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_wvalid, axi_wready, axi_wstrb, axi_bvalid,
             axi_bready, axi_bid, mmu_flt_valid, mmu_flt_ready, mmu_rpl_valid, mmu_rpl_ready, ref_model.copies_open);
  endfunction

  always @(posedge ring_clk) begin
    flit_t out;
    ring_cycle++;
    out.valid = ring_out_valid;
    out.done = ring_out_done;
    out.hop = ring_out_hop;
    out.write = ring_out_write;
    out.addr = ring_out_addr;
    out.data = ring_out_data;
    if (models_ready) begin
      ring.step(ring_rst_n, out);
    end
  end

  always @(posedge ring_clk)
    if (models_ready) begin
      #(ring_period_ns / 5.0);
      ring_q = ring.drive;
    end

  // ------------------------------------------------------------------ tasks shared by the runs

  longint watchdog_cycles = 30000;
  longint sem_base;
  int sem_next;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  function automatic longint unsigned new_sem();
    if (sem_next >= 512 || sem_base < 0) begin
      sem_base = longint'(ref_model.alloc(4096, 0));
      sem_next = 0;
    end
    return longint'(sem_base) + 8 * (sem_next++);
  endfunction

  function automatic desc_t make_copy(int stream, longint unsigned length, int src_offset, int dst_offset,
                                      bit with_release, bit fence);
    desc_t d;
    d.stream = stream;
    d.semaphore = with_release;
    d.fence = fence;
    d.length = length;
    d.src_va = ref_model.alloc(length, src_offset);
    d.dst_va = ref_model.alloc(length, dst_offset);
    d.sem_va = with_release ? new_sem() : test_rng.next() & ((64'd1 << 49) - 1);
    d.payload = 32'(test_rng.next());
    return d;
  endfunction

  function automatic int rand_offset(int align);
    return int'(test_rng.below(4096 / align)) * align;
  endfunction

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    int id = ring.send(0, addr, 0);
    longint start = ring_cycle;
    while (!ring.has_result(id)) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 400) begin
        fail($sformatf("ring read of 0x%02h never came back", addr));
        value = 0;
        return;
      end
    end
    value = ring.results[id];
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] value);
    void'(ring.send(1, addr, value));
  endtask

  // every status register and counter, judged against the model's window
  task automatic read_all_status();
    logic [31:0] v;
    logic [7:0] addrs[$] = '{REG_ID, REG_CONTROL, REG_TAG_SHARE, REG_STREAM_FAULT, REG_STREAM_AT_MMU, REG_TAGS_FREE,
                             REG_SLOTS_FREE, REG_COUNT_COPIES, REG_COUNT_FAULTS, REG_COUNT_REPLAYS,
                             REG_COUNT_REPLAY_DROPS, REG_COUNT_AXI_ERRORS, REG_COUNT_STRAY_RSP,
                             REG_COUNT_REPLAY_WAIT, REG_COUNT_BAD_DESC};
    foreach (addrs[i]) ring_read(addrs[i], v);
  endtask

  // quiet state: registers must match the model exactly
  task automatic check_quiet_registers();
    logic [31:0] v;
    wait_ring(SNAPSHOT_AGE_RING + 8);
    ring_read(REG_TAGS_FREE, v);
    if (v != NUM_TAGS) fail($sformatf("TAGS_FREE reads %0d when idle", v));
    ring_read(REG_SLOTS_FREE, v);
    if (v != NUM_SLOTS) fail($sformatf("SLOTS_FREE reads %0d when idle", v));
    ring_read(REG_STREAM_FAULT, v);
    if (v != 0) fail($sformatf("STREAM_FAULT reads 0x%0h when idle", v));
    ring_read(REG_STREAM_AT_MMU, v);
    if (v != 0) fail($sformatf("STREAM_AT_MMU reads 0x%0h when idle", v));
    for (int k = 0; k < CNT_NUM; k++) begin
      ring_read(8'h20 + 8'(k), v);
      if (k != CNT_REPLAY_WAIT && longint'(v) != ref_model.count[k])
        fail($sformatf("counter 0x%02h reads %0d, expected %0d", 8'h20 + k, v, ref_model.count[k]));
    end
  endtask

  task automatic wait_idle(string what, longint limit);
    longint start = cycle;
    while (source.pending() > 0 || !ref_model.idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not finish within %0d cycles", what, limit));
        ref_model.report_outstanding();
        finish_run();
      end
    end
  endtask

  // expected image against the memory
  function automatic void check_memory();
    int blocks = 0;
    foreach (ref_model.image_written[k]) begin
      strobe_t m;
      block_t mask;
      block_t diff;
      m = ref_model.image_written[k] & ~ref_model.image_undefined[k];
      mask = byte_mask(m);
      diff = (memory.read_block(k) ^ ref_model.image[k]) & mask;
      blocks++;
      if (diff != 0) begin
        int bad = 0;
        for (int i = 63; i >= 0; i--) if (diff[8*i +: 8] != 0) bad = i;
        fail($sformatf("memory at PA 0x%0h holds 0x%02h, expected 0x%02h", k * 64 + bad,
                       memory.read_block(k)[8*bad +: 8], ref_model.image[k][8*bad +: 8]));
      end
    end
    foreach (memory.mem[k])
      if (!ref_model.image_written.exists(k)) fail($sformatf("memory block at PA 0x%0h written outside every destination", k * 64));
    $display("memory image: %0d blocks compared", blocks);
  endfunction

  task automatic finish_run();
    // a phase cut short by the watchdog or by too many errors
    if (scenario_open) begin
      scenario_open = 0;
      $display("SCENARIO %s FAIL: %s", scenario_name,
               scenario_error != "" ? scenario_error : first_error_since_mark);
    end
    $display("run %s seed %0d: %0d cycles, %0d R beats, %0d W beats, %0d translations, %0d faults injected, %0d replays",
             test_name, seed, cycle, run_r, run_w, mmu.responses, mmu.faults_injected, mmu.replays_sent);
    $display("tag reserve: %0d new tags judged, %0d not judged (a stream's first requests, or a request long after the cut)",
             ref_model.reserve_judged, ref_model.reserve_unjudged);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  task automatic final_checks(string what, longint limit);
    wait_idle(what, limit);
    // nothing may move while the quiet registers are read
    mmu.stray_rsp_pm = 0;
    mmu.stray_replay_pm = 0;
    mmu.duplicate_rsp_pm = 0;
    mmu.duplicate_replay_pm = 0;
    mmu.idle_strays = 0;
    wait_idle(what, limit);
    wait_cycles(20);
    if (!ref_model.idle()) fail("activity after the run went idle");
    check_memory();
    check_quiet_registers();
  endtask

  // Neither offset is 64-byte aligned, and the two differ inside the block
  function automatic void misaligned_offsets(output int src_offset, output int dst_offset);
    int src_byte = test_rng.range(1, 63);
    int dst_byte = test_rng.range(1, 62);
    if (dst_byte >= src_byte) dst_byte++;
    src_offset = rand_offset(64) + src_byte;
    dst_offset = rand_offset(64) + dst_byte;
  endfunction

  // copies of one length range on the given streams until the byte budget is used
  task automatic stream_copies(logic [15:0] streams, longint budget, int len_lo, int len_hi, int align,
                               int release_pm, int outstanding, bit misaligned = 0);
    longint pushed = 0;
    int per_stream[STREAM_SLOTS];
    for (int s = 0; s < NUM_STREAMS; s++) per_stream[s] = ref_model.copies_done(s);
    while (pushed < budget) begin
      for (int s = 0; s < NUM_STREAMS && pushed < budget; s++) begin
        if (!streams[s]) continue;
        if (per_stream[s] - ref_model.copies_done(s) < outstanding) begin
          int len;
          int src_offset;
          int dst_offset;
          len = test_rng.range(len_lo / align, len_hi / align) * align;
          if (misaligned) misaligned_offsets(src_offset, dst_offset);
          else begin
            src_offset = rand_offset(align);
            dst_offset = rand_offset(align);
          end
          source.push(make_copy(s, len, src_offset, dst_offset, test_rng.chance(release_pm), 0));
          per_stream[s]++;
          pushed += len;
        end
      end
      @(posedge clk);
    end
  endtask

  // mixed lengths and alignments
  function automatic desc_t odd_copy(int stream, int release_pm);
    int pick;
    longint unsigned len;
    int so;
    int dof;
    pick = test_rng.below(100);
    so = rand_offset(1);
    dof = rand_offset(1);
    if (pick < 25) len = test_rng.range(1, 130);
    else if (pick < 85) len = test_rng.range(131, 5000);
    else begin
      // cross a destination page
      len = test_rng.range(64, 3000);
      dof = 4096 - test_rng.range(1, int'(len));
    end
    return make_copy(stream, len, so, dof, test_rng.chance(release_pm), 0);
  endfunction

  `include "drongo_ce_scenarios.svh"
  `include "drongo_ce_tests.svh"

  // ------------------------------------------------------------------ start

  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    axi_q = '{default: '0};
    mmu_q = '{default: '0};
    desc_q = '{default: '0};
    ring_q = '{default: '0};
    ring_period_ns = real'(RING_PERIOD_PS) / 1000.0;
    desc_high_edges = 0;
    models_ready = 0;
    fall_edges = 0;
    rise_edges = 0;
    core_up = 0;
    in_core_reset = 1;
    first_reset_done = 0;
    core_up_cycle = -1;
    desc_ready_free_check = 0;
    expect_desc_at_exit = 0;
    measuring = 0;
    window_cycles = 0;
    window_r = 0;
    window_w = 0;
    window_r_stall = 0;
    window_r_idle = 0;
    window_w_idle = 0;
    window_w_idle_waiting = 0;
    window_w_gap = 0;
    window_w_gap_max = 0;
    window_w_gap_end = 0;
    window_tags = 0;
    window_reads = 0;
    run_r = 0;
    run_w = 0;
    skid_clear();
    skid_bound_max = 0;
    rready_falls = 0;
    sem_base = -1;
    sem_next = 0;
    watchdog_cycles = 30000;
    last_clk_edge = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_cycles=%d", trace_cycles)) trace_cycles = 0;

    ref_model = new(64'(seed));
    if ($value$plusargs("latency_limit=%d", latency_limit)) ref_model.latency_limit = latency_limit;
    if ($value$plusargs("debug_tag=%d", debug_tag)) ref_model.debug_tag = debug_tag;
    ref_model.debug_copies = $test$plusargs("debug_copies");
    ref_model.debug_replays = $test$plusargs("debug_replays");
    debug_w_idle = $test$plusargs("debug_w_idle");
    phases_only = $test$plusargs("phases_only");
    memory = new(ref_model, 64'(seed));
    mmu = new(ref_model, 64'(seed));
    source = new(ref_model, 64'(seed));
    ring = new(ref_model, 64'(seed), period_ns);
    test_rng = new(64'(seed) ^ 64'h7E57_0000_0000_000B);
    models_ready = 1;
    $display("run %s, seed %0d, clk period %0.3f ns, NUM_STREAMS %0d", test_name, seed, period_ns, NUM_STREAMS);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // ring_clk is offset by an odd fraction of the core clock
        #1.37;
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    run_test();
  end

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
      ref_model.report_outstanding();
      finish_run();
    end

  always @(posedge clk)
    if (error_count >= 20) begin
      $display("stopping after %0d errors", error_count);
      ref_model.report_outstanding();
      finish_run();
    end
endmodule
