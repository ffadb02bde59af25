// AXI4 subordinate: sparse memory, reordering reads, per-ID ordered writes

typedef enum int { R_RANDOM, R_RUNS8, R_IN_ORDER, R_REVERSE, R_OLDEST } r_order_e;

typedef struct {
  logic arready;
  logic rvalid;
  logic [7:0] rid;
  block_t rdata;
  logic [1:0] rresp;
  logic rlast;
  logic awready;
  logic wready;
  logic bvalid;
  logic [3:0] bid;
  logic [1:0] bresp;
} axi_drive_t;

class ReadBurst;
  int id;
  Chunk chunk;
  logic [46:0] addr;
  int beats;
  int next_beat;
  block_t data[2];
  logic [1:0] resp[2];
  longint ready_cycle;
  longint second_ready;
  longint ar_cycle;
  longint seq;
endclass

class WriteEntry;
  int id;
  logic [46:0] addr;
  bit paired;
  block_t data;
  strobe_t strobe;
  longint w_cycle;
  longint ready_cycle;
endclass

class AxiMemory;
  RefModel ref_model;
  Rng rng;
  block_t mem[longint unsigned];

  // knobs, rates in per mille
  int ar_ready_pm = 1000;
  int aw_ready_pm = 1000;
  int w_ready_pm = 1000;
  int r_gap_pm = 0;
  int read_latency_lo = 20;
  int read_latency_hi = 200;
  int b_latency_lo = 4;
  int b_latency_hi = 100;
  int rresp_error_pm = 0;
  int bresp_error_pm = 0;
  bit b_oldest_first = 0;
  r_order_e r_order = R_RANDOM;
  int in_order_gap_lo = 0;
  int in_order_gap_hi = 0;
  int reverse_group = 8;
  int reverse_wait = 64;

  // cycles from a burst's first beat being ready to its second, in random order
  int second_beat_lo = 0;
  int second_beat_hi = 0;

  // directed phases: held write responses, error responses by block, and a
  // fixed order of R beats by stream and chunk number (-1 leaves R idle a cycle)
  logic [15:0] b_hold_mask = 0;
  logic [1:0] b_error_block[longint unsigned];
  bit drop_error_writes = 0;
  longint r_plan[$];
  int r_plan_parity = -1;
  ReadBurst r_plan_bursts[longint];
  logic [1:0] r_error_chunk[longint];
  int ars_of_id[int];
  longint ar_cycle_of_id[int];
  logic [46:0] ar_addr_of_id[int];
  int r_bank;

  // read state
  ReadBurst bursts[$];
  ReadBurst group[$];
  int group_pass;
  int group_index;
  longint next_start;
  longint burst_seq;

  // write state
  WriteEntry b_queue[STREAM_SLOTS][$];
  WriteEntry aw_unpaired[$];
  block_t w_data[$];
  strobe_t w_strobe[$];
  longint w_cycle[$];

  // what is driven now
  axi_drive_t drive;
  ReadBurst r_burst;
  WriteEntry b_entry;

  // payload held while valid and not ready
  bit ar_hold, aw_hold, w_hold;
  logic [7:0] ar_id_q;
  logic [46:0] ar_addr_q;
  logic [7:0] ar_len_q;
  logic [2:0] ar_size_q;
  logic [1:0] ar_burst_q;
  logic [3:0] aw_id_q;
  logic [46:0] aw_addr_q;
  logic [7:0] aw_len_q;
  logic [2:0] aw_size_q;
  logic [1:0] aw_burst_q;
  block_t w_data_q;
  strobe_t w_strobe_q;
  logic w_last_q;

  // handshakes of the last edge, for the rate figures
  bit r_fire;
  bit w_fire;
  longint r_beats;
  longint w_beats;
  longint max_read_wait;

  // longest AR to last R beat, and last W beat to B, since clear_returns()
  longint read_return_max;
  longint write_return_max;

  function new(RefModel ref_model, longint unsigned seed);
    this.ref_model = ref_model;
    rng = new(seed ^ 64'hA71A_0000_0000_0003);
    r_beats = 0;
    w_beats = 0;
    max_read_wait = 0;
    clear_returns();
    reset();
  endfunction

  function void reset();
    bursts.delete();
    group.delete();
    group_pass = 0;
    group_index = 0;
    next_start = 0;
    burst_seq = 0;
    for (int s = 0; s < NUM_STREAMS; s++) b_queue[s].delete();
    aw_unpaired.delete();
    w_data.delete();
    w_strobe.delete();
    w_cycle.delete();
    drive = '{default: '0};
    r_burst = null;
    b_entry = null;
    ar_hold = 0;
    aw_hold = 0;
    w_hold = 0;
    r_fire = 0;
    w_fire = 0;
  endfunction

  function void clear_returns();
    read_return_max = 0;
    write_return_max = 0;
  endfunction

  function block_t read_block(longint unsigned pa_block);
    if (mem.exists(pa_block)) return mem[pa_block];
    return ref_model.initial_block(pa_block);
  endfunction

  function void commit(WriteEntry e);
    longint unsigned k = longint'(e.addr) >> 6;
    block_t m = byte_mask(e.strobe);
    // a subordinate that answers SLVERR has not stored the beat
    if (drop_error_writes && b_error_block.exists(k)) return;
    mem[k] = (read_block(k) & ~m) | (e.data & m);
  endfunction

  function void pair(WriteEntry e, block_t data, strobe_t strobe, longint w_at);
    e.paired = 1;
    e.data = data;
    e.strobe = strobe;
    e.w_cycle = w_at;
    e.ready_cycle = cycle + rng.range(b_latency_lo, b_latency_hi);
    commit(e);
  endfunction

  // ---------------------------------------------------------------- read order

  function bit started(ReadBurst b);
    return b.next_beat > 0;
  endfunction

  function bit beat_ready(ReadBurst b);
    return (b.next_beat == 0 ? b.ready_cycle : b.second_ready) <= cycle;
  endfunction

  function ReadBurst pick_random();
    ReadBurst ready[$];
    foreach (bursts[i])
      if (beat_ready(bursts[i])) ready.push_back(bursts[i]);
    if (ready.size() == 0) return null;
    return ready[rng.below(ready.size())];
  endfunction

  // the ready beat of the burst with the earliest AR; bursts are kept in AR order
  function ReadBurst pick_oldest();
    foreach (bursts[i])
      if (beat_ready(bursts[i])) return bursts[i];
    return null;
  endfunction

  // Bursts of a group go out in passes: every first beat, then every second beat
  function ReadBurst pick_group();
    while (group.size() > 0) begin
      if (group_index >= group.size()) begin
        group_index = 0;
        group_pass++;
        if (group_pass >= 2) begin
          group.delete();
          break;
        end
      end
      if (group[group_index].beats > group_pass && group[group_index].next_beat == group_pass)
        return group[group_index++];
      group_index++;
    end
    return null;
  endfunction

  function void form_group();
    ReadBurst ready[$];
    foreach (bursts[i])
      if (bursts[i].ready_cycle <= cycle && !started(bursts[i])) ready.push_back(bursts[i]);
    if (ready.size() == 0) return;
    if (r_order == R_RUNS8) begin
      while (ready.size() > 8) void'(ready.pop_back());
    end else begin
      if (ready.size() < reverse_group && cycle - ready[0].ready_cycle < reverse_wait) return;
      ready.reverse();
    end
    group = ready;
    group_pass = 0;
    group_index = 0;
  endfunction

  function bit plan_ready();
    foreach (r_plan[i])
      if (r_plan[i] >= 0 && !r_plan_bursts.exists(r_plan[i])) begin
        int s = int'(r_plan[i] >> 32);
        int seq = int'(r_plan[i] & 32'hFFFF_FFFF);
        if (seq < ref_model.chunks[s].size()) if (ref_model.chunks[s][seq].read_beats == 0) begin
          fail($sformatf("testbench: an R beat is planned for %s, which has no read", ref_model.chunks[s][seq].name()));
          r_plan.delete(i);
        end
        return 0;
      end
    return 1;
  endfunction

  function ReadBurst pick_planned();
    longint key;
    ReadBurst b = null;
    if (!plan_ready()) return null;

    // the first planned beat's handshake on an edge of the given parity
    if (r_plan_parity >= 0 && int'((cycle + 1) & 1) != r_plan_parity) return null;
    r_plan_parity = -1;
    key = r_plan.pop_front();
    if (key >= 0) b = r_plan_bursts[key];
    if (r_plan.size() == 0) r_plan_bursts.delete();
    return b;
  endfunction

  function int ars(int id);
    return ars_of_id.exists(id) ? ars_of_id[id] : 0;
  endfunction

  function longint last_ar_cycle(int id);
    return ar_cycle_of_id.exists(id) ? ar_cycle_of_id[id] : -1;
  endfunction

  function logic [46:0] last_ar_addr(int id);
    return ar_addr_of_id.exists(id) ? ar_addr_of_id[id] : 47'd0;
  endfunction

  function ReadBurst pick_next();
    if (r_plan.size() > 0) return pick_planned();
    case (r_order)
      R_RANDOM: return pick_random();
      R_OLDEST: return pick_oldest();
      R_IN_ORDER: begin
        if (bursts.size() == 0) return null;
        if (started(bursts[0])) return bursts[0];
        if (bursts[0].ready_cycle <= cycle && cycle >= next_start) return bursts[0];
        return null;
      end
      default: begin
        ReadBurst b;
        b = pick_group();
        if (b == null) begin
          form_group();
          b = pick_group();
        end
        return b;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- edge

  // Returns the W and R handshakes of this edge, as {w, r}
  function bit [1:0] step(port_sample_t p);
    r_fire = 0;
    w_fire = 0;
    if (!p.rst_n) begin
      reset();
      return 2'b00;
    end

    // B
    if (drive.bvalid && p.bready === 1'b1) begin
      if (cycle - b_entry.w_cycle > write_return_max) write_return_max = cycle - b_entry.w_cycle;
      ref_model.on_b(int'(drive.bid), drive.bresp, cycle);
      void'(b_queue[int'(drive.bid)].pop_front());
      drive.bvalid = 0;
      b_entry = null;
    end

    // R
    if (drive.rvalid && p.rready === 1'b1) begin
      ReadBurst b = r_burst;
      int beat = b.next_beat;
      r_fire = 1;
      r_beats++;
      r_bank = int'(b.addr[6]) ^ (beat & 1);
      b.next_beat++;
      if (b.chunk != null) ref_model.on_r(b.chunk, beat, b.resp[beat], b.next_beat == b.beats, cycle);
      if (b.next_beat == b.beats) begin
        if (cycle - b.ar_cycle > read_return_max) read_return_max = cycle - b.ar_cycle;
        foreach (bursts[i])
          if (bursts[i] == b) begin
            bursts.delete(i);
            break;
          end
        if (r_order == R_IN_ORDER) next_start = cycle + 1 + rng.range(in_order_gap_lo, in_order_gap_hi);
      end
      drive.rvalid = 0;
      r_burst = null;
    end

    check_stable(p);

    // AR
    if (p.arvalid === 1'b1 && drive.arready) begin
      ReadBurst b;
      bit [1:0] error_beats;
      logic [1:0] code;
      b = new();
      if (p.arlen > 1 || p.arsize != 3'd6 || p.arburst != 2'd1 || p.araddr[5:0] != 0 ||
          (p.arlen == 1 && p.araddr[6] != 0))
        fail($sformatf("AR id %0d addr 0x%0h len %0d size %0d burst %0d breaks the read rules", p.arid, p.araddr,
                       p.arlen, p.arsize, p.arburst));
      b.id = int'(p.arid);
      b.addr = p.araddr;
      b.beats = p.arlen > 1 ? 2 : int'(p.arlen) + 1;
      b.next_beat = 0;
      b.seq = burst_seq++;
      b.ar_cycle = cycle;
      b.ready_cycle = cycle + rng.range(read_latency_lo, read_latency_hi);
      b.second_ready = b.ready_cycle;
      if (second_beat_hi > 0) b.second_ready += rng.range(second_beat_lo, second_beat_hi);
      b.chunk = ref_model.on_ar(b.id, p.araddr, int'(p.arlen), cycle);
      if (b.chunk != null) check_read_once(b.chunk, p.araddr, b.beats);
      ars_of_id[b.id] = ars(b.id) + 1;
      ar_cycle_of_id[b.id] = cycle;
      ar_addr_of_id[b.id] = p.araddr;
      if (b.chunk != null && r_plan.size() > 0) r_plan_bursts[chunk_key(b.chunk.stream, b.chunk.seq)] = b;
      error_beats = 0;
      code = 0;
      if (rresp_error_pm > 0 && rng.chance(rresp_error_pm)) begin
        code = 2'(rng.range(1, 3));
        error_beats = b.beats == 2 ? 2'(rng.range(1, 3)) : 2'b01;
      end
      if (b.chunk != null && r_error_chunk.exists(chunk_key(b.chunk.stream, b.chunk.seq))) begin
        code = r_error_chunk[chunk_key(b.chunk.stream, b.chunk.seq)];
        error_beats = 2'b11;
      end
      for (int i = 0; i < 2; i++) begin
        b.data[i] = read_block((longint'(p.araddr) >> 6) + longint'(i));
        b.resp[i] = 0;
        if (error_beats[i]) begin
          b.data[i] = rng.wide();
          b.resp[i] = code;
        end
      end
      bursts.push_back(b);
    end

    // AW
    if (p.awvalid === 1'b1 && drive.awready) begin
      WriteEntry e;
      e = new();
      if (p.awlen != 0 || p.awsize != 3'd6 || p.awburst != 2'd1 || p.awaddr[5:0] != 0)
        fail($sformatf("AW id %0d addr 0x%0h len %0d size %0d burst %0d breaks the write rules", p.awid, p.awaddr,
                       p.awlen, p.awsize, p.awburst));
      e.id = int'(p.awid);
      e.addr = p.awaddr;
      ref_model.on_aw(e.id, p.awaddr, cycle);
      if (e.id < NUM_STREAMS) b_queue[e.id].push_back(e);
      if (w_data.size() > 0) pair(e, w_data.pop_front(), w_strobe.pop_front(), w_cycle.pop_front());
      else aw_unpaired.push_back(e);
    end

    // W
    if (p.wvalid === 1'b1 && drive.wready) begin
      w_fire = 1;
      w_beats++;
      if (p.wlast !== 1'b1 || !strobe_is_run(p.wstrb))
        fail($sformatf("W beat with wlast %0d and strobe 0x%016h", p.wlast, p.wstrb));
      ref_model.on_w(p.wdata, p.wstrb, cycle);
      if (aw_unpaired.size() > 0) pair(aw_unpaired.pop_front(), p.wdata, p.wstrb, cycle);
      else begin
        w_data.push_back(p.wdata);
        w_strobe.push_back(p.wstrb);
        w_cycle.push_back(cycle);
      end
    end
    if ((p.awvalid === 1'b1 && !drive.awready) || (p.wvalid === 1'b1 && !drive.wready)) ref_model.on_write_stall(cycle);

    // next values
    drive.arready = rng.chance(ar_ready_pm);
    drive.awready = rng.chance(aw_ready_pm);
    drive.wready = rng.chance(w_ready_pm);

    if (!drive.rvalid && !(r_gap_pm > 0 && rng.chance(r_gap_pm))) begin
      ReadBurst b;
      b = pick_next();
      if (b != null) begin
        r_burst = b;
        drive.rvalid = 1;
        drive.rid = 8'(b.id);
        drive.rdata = b.data[b.next_beat];
        drive.rresp = b.resp[b.next_beat];
        drive.rlast = (b.next_beat == b.beats - 1);
        if (b.next_beat == 0 && cycle - b.ready_cycle > max_read_wait) max_read_wait = cycle - b.ready_cycle;
      end
    end

    if (!drive.bvalid) begin
      int ready_ids[$];
      for (int s = 0; s < NUM_STREAMS; s++)
        if (b_queue[s].size() > 0 && b_queue[s][0].paired && b_queue[s][0].ready_cycle <= cycle && !b_hold_mask[s])
          ready_ids.push_back(s);
      if (ready_ids.size() > 0) begin
        int s;
        s = ready_ids[rng.below(ready_ids.size())];
        if (b_oldest_first)
          foreach (ready_ids[i])
            if (b_queue[ready_ids[i]][0].w_cycle < b_queue[s][0].w_cycle) s = ready_ids[i];
        b_entry = b_queue[s][0];
        drive.bvalid = 1;
        drive.bid = 4'(s);
        drive.bresp = (bresp_error_pm > 0 && rng.chance(bresp_error_pm)) ? 2'(rng.range(1, 3)) : 2'd0;
        if (b_error_block.exists(longint'(b_entry.addr) >> 6)) begin
          drive.bresp = b_error_block[longint'(b_entry.addr) >> 6];
          b_error_block.delete(longint'(b_entry.addr) >> 6);
        end
      end
    end
    return {w_fire, r_fire};
  endfunction

  // Every source beat is read once (AXI4 manager), so no block of a copy's source may
  // come back for a second chunk. Judged apart from the model's split rule.
  function void check_read_once(Chunk c, logic [46:0] addr, int beats);
    for (int i = 0; i < beats; i++) begin
      longint unsigned block = (longint'(addr) >> 6) + longint'(i);
      if (c.copy.source_reader.exists(block))
        fail($sformatf("AR id %0d addr 0x%0h reads source block 0x%0h again for %s; chunk %0d of the copy has read it",
                       c.tag, addr, block << 6, c.name(), c.copy.source_reader[block]));
      else c.copy.source_reader[block] = c.seq;
    end
  endfunction

  // A manager keeps valid and payload until ready
  function void check_stable(port_sample_t p);
    if (ar_hold && (p.arvalid !== 1'b1 || p.arid != ar_id_q || p.araddr != ar_addr_q || p.arlen != ar_len_q ||
                    p.arsize != ar_size_q || p.arburst != ar_burst_q))
      fail($sformatf("AR changed or dropped before arready (id %0d addr 0x%0h)", ar_id_q, ar_addr_q));
    if (aw_hold && (p.awvalid !== 1'b1 || p.awid != aw_id_q || p.awaddr != aw_addr_q || p.awlen != aw_len_q ||
                    p.awsize != aw_size_q || p.awburst != aw_burst_q))
      fail($sformatf("AW changed or dropped before awready (id %0d addr 0x%0h)", aw_id_q, aw_addr_q));
    if (w_hold && (p.wvalid !== 1'b1 || p.wdata != w_data_q || p.wstrb != w_strobe_q || p.wlast != w_last_q))
      fail("W changed or dropped before wready");
    ar_hold = p.arvalid === 1'b1 && !drive.arready;
    aw_hold = p.awvalid === 1'b1 && !drive.awready;
    w_hold = p.wvalid === 1'b1 && !drive.wready;
    ar_id_q = p.arid;
    ar_addr_q = p.araddr;
    ar_len_q = p.arlen;
    ar_size_q = p.arsize;
    ar_burst_q = p.arburst;
    aw_id_q = p.awid;
    aw_addr_q = p.awaddr;
    aw_len_q = p.awlen;
    aw_size_q = p.awsize;
    aw_burst_q = p.awburst;
    w_data_q = p.wdata;
    w_strobe_q = p.wstrb;
    w_last_q = p.wlast;
  endfunction

  function int last_r_bank();
    return r_bank;
  endfunction

  function int outstanding_reads();
    return bursts.size();
  endfunction
endclass
