// MMU side of the translation, fault record and replay ports

typedef struct {
  logic req_ready;
  logic rsp_valid;
  logic [7:0] rsp_tag;
  logic rsp_fault;
  logic [7:0] rsp_code;
  logic [46:0] rsp_src_pa;
  logic [46:0] rsp_dst_pa;
  logic flt_ready;
  logic rpl_valid;
  logic [15:0] rpl_data;
} mmu_drive_t;

class Translation;
  int tag;
  int stream;
  Chunk chunk;
  longint request_cycle;
  longint ready_cycle;
  bit fault;
  logic [7:0] code;
  logic [46:0] src_pa;
  logic [46:0] dst_pa;
  longint accept_cycle = -1;
endclass

class MmuModel;
  RefModel ref_model;
  Rng rng;

  // knobs, rates in per mille
  int req_ready_pm = 1000;
  int latency_lo = 4;
  int latency_hi = 40;
  int stream_latency[STREAM_SLOTS];
  int fault_pm = 0;
  int refault_pm = 0;
  int fault_page[longint unsigned];
  logic [15:0] fault_first_mask = 0;
  logic [15:0] hold_mask = 0;
  int flt_ready_pm = 1000;
  bit flt_stretch = 0;
  int flt_low_lo = 200;
  int flt_low_hi = 600;
  int flt_high_lo = 50;
  int flt_high_hi = 200;
  int replay_delay_lo = 8;
  int replay_delay_hi = 60;
  logic [15:0] replay_hold_mask = 0;
  int stray_rsp_pm = 0;
  int duplicate_rsp_pm = 0;
  int stray_replay_pm = 0;
  int duplicate_replay_pm = 0;
  int idle_strays = 0;
  bit oldest_first = 0;

  // Answers this many cycles old go first, oldest first, so that random order
  // still keeps every answer within the bound (0: no deadline)
  int answer_by = 0;

  // directed phases, by stream and chunk number
  bit hold_chunk[longint];
  int fault_chunk[longint];
  int requests_of_tag[int];
  int records_of_tag[int];
  longint replay_cycles[$];

  // state
  Translation pending[$];
  Translation urgent[$];
  int replay_tag[$];
  longint replay_due[$];
  int held_replays[$];
  int urgent_replays[$];
  longint flt_toggle_cycle;
  bit flt_level;
  mmu_drive_t drive;
  Translation rsp_now;

  // payload held while valid and not ready
  bit req_hold, flt_hold;
  logic [7:0] req_tag_q;
  logic [3:0] req_stream_q;
  logic [48:0] req_src_q, req_dst_q;
  logic [127:0] flt_data_q;

  // statistics
  int responses;
  int faults_injected;
  int strays_sent;
  int replays_sent;

  // longest request to response since it was last cleared
  longint response_max;

  function new(RefModel ref_model, longint unsigned seed);
    this.ref_model = ref_model;
    rng = new(seed ^ 64'h33AA_0000_0000_0005);
    for (int s = 0; s < NUM_STREAMS; s++) stream_latency[s] = -1;
    responses = 0;
    faults_injected = 0;
    strays_sent = 0;
    replays_sent = 0;
    response_max = 0;
    reset();
  endfunction

  function void reset();
    pending.delete();
    urgent.delete();
    replay_tag.delete();
    replay_due.delete();
    held_replays.delete();
    urgent_replays.delete();
    flt_toggle_cycle = 0;
    flt_level = 1;
    drive = '{default: '0};
    rsp_now = null;
    req_hold = 0;
    flt_hold = 0;
  endfunction

  function void release_replays();
    foreach (held_replays[i]) schedule_replay(held_replays[i]);
    held_replays.delete();
  endfunction

  function void drop_held_replays();
    held_replays.delete();
  endfunction

  function void send_replay(int tag);
    urgent_replays.push_back(tag);
  endfunction

  function int requests(int tag);
    return requests_of_tag.exists(tag) ? requests_of_tag[tag] : 0;
  endfunction

  function int records(int tag);
    return records_of_tag.exists(tag) ? records_of_tag[tag] : 0;
  endfunction

  function int replays_sent_count();
    return replay_cycles.size();
  endfunction

  function bit held(Translation t);
    if (hold_mask[t.stream]) return 1;
    return t.chunk != null && hold_chunk.exists(chunk_key(t.chunk.stream, t.chunk.seq));
  endfunction

  function void schedule_replay(int tag);
    replay_tag.push_back(tag);
    replay_due.push_back(cycle + rng.range(replay_delay_lo, replay_delay_hi));
  endfunction

  function bit page_faults(longint unsigned va);
    longint unsigned page = va >> 12;
    if (fault_page.exists(page) && fault_page[page] > 0) begin
      fault_page[page]--;
      return 1;
    end
    return 0;
  endfunction

  function void accept_request(port_sample_t p);
    Translation t;
    Chunk c;
    int lo;
    int hi;
    c = ref_model.on_mmu_req(int'(p.req_tag), int'(p.req_stream), 64'(p.req_src_va), 64'(p.req_dst_va), cycle);
    if (c == null) return;
    t = new();
    lo = latency_lo;
    hi = latency_hi;
    if (stream_latency[c.stream] >= 0) begin
      lo = stream_latency[c.stream];
      hi = stream_latency[c.stream];
    end
    t.tag = int'(p.req_tag);
    t.stream = c.stream;
    t.chunk = c;
    t.request_cycle = cycle;
    t.ready_cycle = cycle + rng.range(lo, hi);
    if (c.in_replay) t.fault = rng.chance(refault_pm);
    else begin
      t.fault = rng.chance(fault_pm);
      if (fault_first_mask[c.stream]) begin
        fault_first_mask[c.stream] = 0;
        t.fault = 1;
      end
    end
    if (page_faults(c.src_va) || page_faults(c.dst_va)) t.fault = 1;
    if (fault_chunk.exists(chunk_key(c.stream, c.seq)) && fault_chunk[chunk_key(c.stream, c.seq)] > 0) begin
      fault_chunk[chunk_key(c.stream, c.seq)]--;
      t.fault = 1;
    end
    requests_of_tag[t.tag] = requests(t.tag) + 1;
    t.code = 8'(rng.next());
    // the block takes only bits 46:12 of a PA; the rest is noise
    if (t.fault) begin
      t.src_pa = 47'(rng.next());
      t.dst_pa = 47'(rng.next());
      faults_injected++;
    end else begin
      logic [46:0] src_pa = ref_model.pa_of(c.src_va);
      logic [46:0] dst_pa = ref_model.pa_of(c.dst_va);
      t.src_pa = {src_pa[46:12], 12'(rng.next())};
      t.dst_pa = {dst_pa[46:12], 12'(rng.next())};
    end
    pending.push_back(t);
  endfunction

  function Translation stray(int tag);
    Translation t;
    t = new();
    t.tag = tag;
    t.stream = -1;
    t.chunk = null;
    t.ready_cycle = cycle;
    t.fault = rng.chance(500);
    t.code = 8'(rng.next());
    t.src_pa = 47'(rng.next());
    t.dst_pa = 47'(rng.next());
    return t;
  endfunction

  // A directed stray response, sent ahead of every waiting answer
  function Translation send_stray(int tag, bit fault, logic [46:0] src_pa, logic [46:0] dst_pa);
    Translation t = stray(tag);
    t.fault = fault;
    t.src_pa = src_pa;
    t.dst_pa = dst_pa;
    urgent.push_back(t);
    return t;
  endfunction

  function int stray_response_tag();
    int candidates[$];
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_state_e st = ref_model.tag_state[t];
      if (st == TAG_FAULT_UNSENT || st == TAG_FAULT_SENT) candidates.push_back(t);
      else if (st == TAG_TRANSLATED) begin
        Chunk c = ref_model.tag_chunk[t];
        if (!c.is_release && !c.ar_seen) candidates.push_back(t);
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  // A tag whose replay must be dropped, judged for the coming edge
  function int stray_replay_tag(bit flt_ready_next);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int t;
      tag_state_e st;
      t = rng.below(NUM_TAGS);
      st = ref_model.tag_state[t];
      if (st == TAG_FAULT_SENT) continue;
      if (st == TAG_FAULT_UNSENT && flt_ready_next) continue;
      return t;
    end
    return -1;
  endfunction

  function void step(port_sample_t p);
    if (!p.rst_n) begin
      reset();
      return;
    end

    // response
    if (drive.rsp_valid && p.rsp_ready === 1'b1) begin
      Translation t;
      bit taken;
      t = rsp_now;
      t.accept_cycle = cycle;
      taken = ref_model.on_mmu_rsp(t.tag, t.fault, t.code, cycle);
      if (t.chunk != null && !taken)
        fail($sformatf("translation of tag %0d was dropped as stray", t.tag));
      if (t.chunk != null) begin
        responses++;
        if (cycle - t.request_cycle > response_max) response_max = cycle - t.request_cycle;
        if (!t.fault && !t.chunk.is_release && duplicate_rsp_pm > 0 && rng.chance(duplicate_rsp_pm))
          urgent.push_back(stray(t.tag));
      end
      drive.rsp_valid = 0;
      rsp_now = null;
    end

    // fault record
    if (p.flt_valid === 1'b1 && drive.flt_ready) begin
      int tag = int'(p.flt_data[9:2]);
      tag_state_e state_before = ref_model.tag_state[tag];
      ref_model.on_record(p.flt_data, cycle);
      records_of_tag[tag] = records(tag) + 1;
      if (state_before == TAG_FAULT_UNSENT && ref_model.tag_state[tag] == TAG_FAULT_SENT) begin
        if (replay_hold_mask[ref_model.tag_chunk[tag].stream]) held_replays.push_back(tag);
        else schedule_replay(tag);
      end
    end

    // replay
    if (drive.rpl_valid && p.rpl_ready === 1'b1) begin
      int tag = int'(drive.rpl_data[7:0]);
      replay_cycles.push_back(cycle);
      if (ref_model.on_replay(tag, cycle)) begin
        replays_sent++;
        if (duplicate_replay_pm > 0 && rng.chance(duplicate_replay_pm)) urgent_replays.push_back(tag);
      end
      drive.rpl_valid = 0;
    end

    check_stable(p);

    // request
    if (p.req_valid === 1'b1 && drive.req_ready) accept_request(p);

    // next values
    drive.req_ready = rng.chance(req_ready_pm);

    if (flt_stretch) begin
      if (cycle >= flt_toggle_cycle) begin
        flt_level = !flt_level;
        flt_toggle_cycle = cycle + (flt_level ? rng.range(flt_high_lo, flt_high_hi) : rng.range(flt_low_lo, flt_low_hi));
      end
      drive.flt_ready = flt_level && rng.chance(flt_ready_pm);
    end else
      drive.flt_ready = rng.chance(flt_ready_pm);

    if (!drive.rsp_valid) begin
      Translation t = null;
      if (urgent.size() > 0) t = urgent.pop_front();
      else if (idle_strays > 0 && ref_model.idle()) begin
        t = stray(rng.below(NUM_TAGS));
        idle_strays--;
      end else if (stray_rsp_pm > 0 && rng.chance(stray_rsp_pm)) begin
        int tag;
        tag = stray_response_tag();
        if (tag >= 0) t = stray(tag);
      end
      if (t == null) begin
        int ready[$];
        foreach (pending[i])
          if (pending[i].ready_cycle <= cycle && !held(pending[i])) ready.push_back(i);
        if (ready.size() > 0) begin
          int k;
          k = oldest_first ? ready[0] : ready[rng.below(ready.size())];
          if (answer_by > 0 && cycle - pending[ready[0]].request_cycle >= answer_by) k = ready[0];
          t = pending[k];
          pending.delete(k);
        end
      end
      if (t != null) begin
        if (t.chunk == null) strays_sent++;
        rsp_now = t;
        drive.rsp_valid = 1;
        drive.rsp_tag = 8'(t.tag);
        drive.rsp_fault = t.fault;
        drive.rsp_code = t.code;
        drive.rsp_src_pa = t.src_pa;
        drive.rsp_dst_pa = t.dst_pa;
      end
    end

    if (!drive.rpl_valid) begin
      int tag = -1;
      if (urgent_replays.size() > 0) tag = urgent_replays.pop_front();
      else begin
        foreach (replay_tag[i])
          if (replay_due[i] <= cycle) begin
            tag = replay_tag[i];
            replay_tag.delete(i);
            replay_due.delete(i);
            break;
          end
        if (tag < 0 && stray_replay_pm > 0 && rng.chance(stray_replay_pm)) tag = stray_replay_tag(drive.flt_ready);
      end
      if (tag >= 0) begin
        drive.rpl_valid = 1;
        drive.rpl_data = {8'(rng.next()), 8'(tag)};
      end
    end
  endfunction

  function void check_stable(port_sample_t p);
    if (req_hold && (p.req_valid !== 1'b1 || p.req_tag != req_tag_q || p.req_stream != req_stream_q ||
                     p.req_src_va != req_src_q || p.req_dst_va != req_dst_q))
      fail($sformatf("translation request changed or dropped state_before mmu_req_ready (tag %0d)", req_tag_q));
    if (flt_hold && (p.flt_valid !== 1'b1 || p.flt_data != flt_data_q))
      fail($sformatf("fault record changed or dropped state_before mmu_flt_ready (0x%032h)", flt_data_q));
    req_hold = p.req_valid === 1'b1 && !drive.req_ready;
    flt_hold = p.flt_valid === 1'b1 && !drive.flt_ready;
    req_tag_q = p.req_tag;
    req_stream_q = p.req_stream;
    req_src_q = p.req_src_va;
    req_dst_q = p.req_dst_va;
    flt_data_q = p.flt_data;
  endfunction

  function int waiting();
    return pending.size();
  endfunction
endclass
