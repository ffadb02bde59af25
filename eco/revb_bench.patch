--- a/tb/axi_memory.svh
+++ b/tb/axi_memory.svh
@@ -96,6 +96,12 @@
   strobe_t w_strobe[$];
   longint w_cycle[$];
 
+  // the chunk and beat of the last R handshake, null for none or a stray, and the
+  // ID of this edge's AW
+  Chunk r_last_chunk;
+  int r_last_beat;
+  int aw_last_id;
+
   // what is driven now
   axi_drive_t drive;
   ReadBurst r_burst;
@@ -315,6 +321,8 @@
   function bit [1:0] step(port_sample_t p);
     r_fire = 0;
     w_fire = 0;
+    r_last_chunk = null;
+    aw_last_id = -1;
     if (!p.rst_n) begin
       reset();
       return 2'b00;
@@ -337,6 +345,8 @@
       r_beats++;
       r_bank = int'(b.addr[6]) ^ (beat & 1);
       b.next_beat++;
+      r_last_chunk = b.chunk;
+      r_last_beat = beat;
       if (b.chunk != null) ref_model.on_r(b.chunk, beat, b.resp[beat], b.next_beat == b.beats, cycle);
       if (b.next_beat == b.beats) begin
         if (cycle - b.ar_cycle > read_return_max) read_return_max = cycle - b.ar_cycle;
@@ -408,6 +418,7 @@
                        p.awlen, p.awsize, p.awburst));
       e.id = int'(p.awid);
       e.addr = p.awaddr;
+      aw_last_id = e.id;
       ref_model.on_aw(e.id, p.awaddr, cycle);
       if (e.id < NUM_STREAMS) b_queue[e.id].push_back(e);
       if (w_data.size() > 0) pair(e, w_data.pop_front(), w_strobe.pop_front(), w_cycle.pop_front());
@@ -517,6 +528,18 @@
     return r_bank;
   endfunction
 
+  function Chunk last_r_chunk();
+    return r_last_chunk;
+  endfunction
+
+  function int last_r_beat();
+    return r_last_beat;
+  endfunction
+
+  function int last_aw_id();
+    return aw_last_id;
+  endfunction
+
   function int outstanding_reads();
     return bursts.size();
   endfunction
--- a/tb/drongo_ce_revb.svh
+++ b/tb/drongo_ce_revb.svh
@@ -0,0 +1,855 @@
+// Rev B phases and the workload_hold measurement
+
+// Copies on the given streams, kept at `outstanding` per stream until stop is set
+bit traffic_stop;
+
+task automatic steady_copies(logic [15:0] streams, int outstanding, bit aligned, int release_pm);
+  int given[STREAM_SLOTS];
+  for (int s = 0; s < NUM_STREAMS; s++) given[s] = ref_model.copies_done(s);
+  while (!traffic_stop) begin
+    for (int s = 0; s < NUM_STREAMS; s++) begin
+      if (!streams[s] || given[s] - ref_model.copies_done(s) >= outstanding) continue;
+      if (aligned)
+        source.push(make_copy(s, 64 * test_rng.range(64, 256), rand_offset(64), rand_offset(64),
+                              test_rng.chance(release_pm), 0));
+      else source.push(odd_copy(s, release_pm));
+      given[s]++;
+    end
+    @(posedge clk);
+  end
+endtask
+
+// A phase starts on an idle block with the run's random faults, errors and strays
+// off. The pages that fault by address go too, since a held stream would wait on
+// an unplanned fault for ever.
+task automatic revb_quiet(string phase);
+  mmu.fault_pm = 0;
+  mmu.refault_pm = 0;
+  mmu.fault_page.delete();
+  mmu.fault_first_mask = 0;
+  mmu.hold_mask = 0;
+  mmu.replay_hold_mask = 0;
+  mmu.stray_rsp_pm = 0;
+  mmu.duplicate_rsp_pm = 0;
+  mmu.stray_replay_pm = 0;
+  mmu.duplicate_replay_pm = 0;
+  mmu.idle_strays = 0;
+  mmu.flt_stretch = 0;
+  mmu.flt_ready_pm = 1000;
+  mmu.req_ready_pm = 1000;
+  mmu.oldest_first = 0;
+  mmu.release_replays();
+  memory.rresp_error_pm = 0;
+  memory.bresp_error_pm = 0;
+  memory.b_oldest_first = 0;
+  memory.b_hold_mask = 0;
+  memory.r_gap_pm = 0;
+  memory.ar_ready_pm = 1000;
+  memory.aw_ready_pm = 1000;
+  memory.w_ready_pm = 1000;
+  wait_idle({phase, " start"}, 20000);
+endtask
+
+// ------------------------------------------------------------------ replay_first
+
+// Rev B change (a). Each round faults one chunk in each of four streams (aligned
+// copies on all six) and holds their replays while the streams fill their
+// backlogs behind them. The three blockers are replayed first, so that their
+// backlogs keep the drain busy; then the victim, the only replay in flight, whose
+// chunk must be drained ahead of every stream with a fresh head. AWREADY and
+// WREADY stay high. Every drain grant is judged from the AW of its beat
+// (judge_grant), and the victim's R-to-W time is the figure, held to its own path
+// (replay_path_bound) and to the bound for the skids that its beats met.
+localparam int REPLAY_ROUNDS = 18;
+localparam int REPLAY_BLOCKERS = 3;
+localparam int REPLAY_TAG_SHARE = 40;
+localparam int REPLAY_BACKLOG_CYCLES = 300;
+
+// A stream surely asks for the bank of a grant cycle when the beat of its next write
+// is in that bank and has been present ASK_PRESENT_AGE cycles, its previous grant is
+// ASK_GRANT_AGE cycles old, and it is far from the drain's limit of 60 operations in
+// flight (asks_for_bank).
+localparam int ASK_PRESENT_AGE = 3;
+localparam int ASK_GRANT_AGE = 3;
+localparam int ASK_IN_FLIGHT = 50;
+
+// Once present, a beat waits at most 3 cycles for a cycle of its bank, as a bank is
+// read at most twice running, and a chunk's second beat at most 2 cycles after the
+// grant of its first, which was for the other bank.
+localparam int PRESENT_TO_GRANT = 3;
+localparam int BEAT_TO_BEAT = 2;
+
+bit replay_first_check;
+longint grants_seen;
+longint grants_judged;
+longint grants_replay;
+longint grants_replay_contended;
+longint grants_fresh_contended;
+longint replay_first_violations;
+
+longint replay_delay_max;
+longint replay_wait_max;
+int replay_wait_count;
+int replay_bound_count;
+longint replay_delay_sum;
+int replay_delay_count;
+int replay_delay_hist[64];
+
+// Reorder skids as the ports show them. A beat taken on R in cycle r is in the R
+// register in cycle r + 1, and a data grant in cycle g reads its bank in cycle g + 1.
+// Grants are known only from their AWs, so the model steps GRANT_TO_AW_CYCLES - 1
+// cycles behind the ports. It must start on an idle block, and it needs every data
+// write to be one drain operation, which aligned copies give.
+longint skid_model_cycle;
+Chunk skid_chunk[2][$];
+int skid_beat[2][$];
+Chunk arrival_chunk[longint];
+int arrival_beat[longint];
+int arrival_bank[longint];
+int grant_bank[longint];
+int skid_model_errors;
+int present_late_count;
+int present_latest[SKID_ENTRIES + 1];
+
+function automatic void skid_model_error(string msg);
+  skid_model_errors++;
+  if (skid_model_errors <= 3) fail({"testbench: ", msg});
+endfunction
+
+// Bank of the source beat that write w carries, or -1 where the copy is not 64-byte
+// aligned on both sides, so that its drain operations need not match its writes
+function automatic int write_bank(Write w);
+  Copy c = w.copy;
+  longint unsigned src;
+  if (w.is_release || (c.desc.src_va & 63) != 0 || (c.desc.dst_va & 63) != 0) return -1;
+  if (w.first_chunk != w.last_chunk) return -1;
+  src = c.desc.src_va + (w.dst_va - c.desc.dst_va);
+  return int'((src >> 6) & 1);
+endfunction
+
+// the chunk's beat that write w carries, or -1
+function automatic int write_beat(Write w);
+  Chunk c;
+  longint unsigned src;
+  longint beat;
+  if (write_bank(w) < 0) return -1;
+  c = ref_model.chunks[w.stream][w.first_chunk];
+  src = w.copy.desc.src_va + (w.dst_va - w.copy.desc.dst_va);
+  beat = longint'(src >> 6) - longint'(c.src_va >> 6);
+  return (beat == 0 || beat == 1) ? int'(beat) : -1;
+endfunction
+
+function automatic void skid_model_start();
+  for (int b = 0; b < 2; b++) begin
+    skid_chunk[b].delete();
+    skid_beat[b].delete();
+  end
+  arrival_chunk.delete();
+  arrival_beat.delete();
+  arrival_bank.delete();
+  grant_bank.delete();
+  skid_model_cycle = cycle + 1;
+  skid_model_errors = 0;
+  present_late_count = 0;
+  foreach (present_latest[s]) present_latest[s] = -1;
+endfunction
+
+// The beat is present to the drain from cycle t, within the bound for its skid
+function automatic void skid_present(Chunk c, int beat, longint t);
+  int ahead;
+  longint late;
+  if (c == null || beat > 1) return;
+  // tested apart, since the Verilator build may evaluate both operands of || and &&
+  if (c.present_cycle[beat] >= 0) return;
+  c.present_cycle[beat] = t;
+  ahead = c.skid_ahead[beat] > SKID_ENTRIES ? SKID_ENTRIES : c.skid_ahead[beat];
+  late = t - c.beat_cycle[beat];
+  if (late > present_latest[ahead]) present_latest[ahead] = int'(late);
+  if (PRESENT_CYCLES[ahead] < 0) begin
+    present_late_count++;
+    if (present_late_count <= 3)
+      ref_model.fail_or_note(present_late_count == 1,
+                             $sformatf("replay_first: beat %0d of %s came behind %0d beats in its skid, for which the specification gives no bound; present %0d cycles after its R handshake",
+                                       beat, c.name(), ahead, late));
+  end else if (late > PRESENT_CYCLES[ahead]) begin
+    present_late_count++;
+    if (present_late_count <= 3)
+      ref_model.fail_or_note(present_late_count == 1,
+                             $sformatf("replay_first: beat %0d of %s was present %0d cycles after its R handshake, behind %0d beats in its skid, above %0d",
+                                       beat, c.name(), late, ahead, PRESENT_CYCLES[ahead]));
+  end
+endfunction
+
+// RTL cycle t. A skid writes its oldest beat unless the drain reads its bank. The
+// beat in the R register is written at once if both are free, and otherwise joins
+// the skid; a beat that finds the skid empty is present at once (written, or marked
+// on entry).
+function automatic void skid_model_step(longint t);
+  for (int b = 0; b < 2; b++) begin
+    bit read = 0;
+    int count = skid_chunk[b].size();
+    if (grant_bank.exists(t - 1)) read = grant_bank[t - 1] == b;
+    if (count > 0 && !read) begin
+      Chunk c = skid_chunk[b].pop_front();
+      int beat = skid_beat[b].pop_front();
+      skid_present(c, beat, t);
+    end
+    if (arrival_bank.exists(t - 1)) begin
+      if (arrival_bank[t - 1] == b) begin
+        Chunk c = arrival_chunk[t - 1];
+        int beat = arrival_beat[t - 1];
+        if (c != null) begin
+          if (beat < 2) c.skid_ahead[beat] = count;
+        end
+        if (count == 0) skid_present(c, beat, t);
+        if (count > 0 || read) begin
+          skid_chunk[b].push_back(c);
+          skid_beat[b].push_back(beat);
+        end
+      end
+    end
+    if (skid_chunk[b].size() > SKID_ENTRIES)
+      skid_model_error($sformatf("the skid model's bank %0d holds %0d beats in cycle %0d", b, skid_chunk[b].size(), t));
+  end
+  if (arrival_bank.exists(t - 1)) begin
+    arrival_chunk.delete(t - 1);
+    arrival_beat.delete(t - 1);
+    arrival_bank.delete(t - 1);
+  end
+  if (grant_bank.exists(t - 8)) grant_bank.delete(t - 8);
+endfunction
+
+// Stream r surely asks the drain in grant cycle g for its next write's beat, of bank
+// `bank`. head returns the chunk that the operation drains, the stream's oldest chunk
+// not yet drained, and since the cycle from which its beat was present.
+function automatic bit asks_for_bank(int r, longint g, int bank, output Chunk head, output longint since);
+  Write wr;
+  Write prev;
+  Chunk c;
+  int beat;
+  head = null;
+  since = -1;
+  if (ref_model.next_aw[r] >= ref_model.writes[r].size()) return 0;
+  wr = ref_model.writes[r][ref_model.next_aw[r]];
+  if (write_bank(wr) != bank || wr.seq == wr.copy.first_write) return 0;
+  prev = ref_model.writes[r][wr.seq - 1];
+  if (!prev.aw_seen || prev.aw_cycle - GRANT_TO_AW_CYCLES > g - ASK_GRANT_AGE) return 0;
+  if (ref_model.next_aw[r] - ref_model.next_b[r] > ASK_IN_FLIGHT) return 0;
+  c = ref_model.chunks[r][wr.first_chunk];
+  if (c.is_release || !c.translated) return 0;
+  beat = write_beat(wr);
+  if (beat < 0) return 0;
+  if (c.present_cycle[beat] < 0 || c.present_cycle[beat] > g - ASK_PRESENT_AGE) return 0;
+  head = c;
+  since = c.present_cycle[beat];
+  return 1;
+endfunction
+
+// The grant of write w's beat, GRANT_TO_AW_CYCLES before its AW, and the bank that
+// the drain read after it. A release reads no bank, so its cycle's bank is known only
+// where the two grants before it read one bank, which the next cannot read again.
+function automatic void judge_grant(Write w, longint aw_cycle);
+  longint g = aw_cycle - GRANT_TO_AW_CYCLES;
+  int bank;
+  Chunk own = ref_model.chunks[w.stream][w.first_chunk];
+  grants_seen++;
+  if (w.is_release) begin
+    if (!grant_bank.exists(g - 1) || !grant_bank.exists(g - 2)) return;
+    if (grant_bank[g - 1] != grant_bank[g - 2]) return;
+    bank = 1 - grant_bank[g - 1];
+  end else begin
+    int beat = write_beat(w);
+    bank = write_bank(w);
+    if (beat < 0) return;
+    if (own.present_cycle[beat] < 0 || own.present_cycle[beat] >= g)
+      skid_model_error($sformatf("%s, AW at cycle %0d, was granted in cycle %0d, before the skid model has its beat present%s; the grant does not lead the AW by %0d cycles",
+                                 w.name(), aw_cycle, g,
+                                 choose(own.present_cycle[beat] >= 0, $sformatf(" (cycle %0d)", own.present_cycle[beat]), ""),
+                                 GRANT_TO_AW_CYCLES));
+  end
+  grants_judged++;
+  if (own.in_replay) grants_replay++;
+  for (int r = 0; r < NUM_STREAMS; r++) begin
+    Chunk head;
+    longint since;
+    if (r == w.stream || !asks_for_bank(r, g, bank, head, since)) continue;
+    if (own.in_replay) begin
+      if (!head.in_replay) grants_replay_contended++;
+    end else if (head.in_replay) begin
+      // the first fails the run; the rest are counted, so the run ends with its figures
+      replay_first_violations++;
+      if (replay_first_violations <= 3)
+        ref_model.fail_or_note(replay_first_violations == 1,
+                               $sformatf("replay first: the drain granted stream %0d (fresh head, %s %0d of %s) in cycle %0d, bank %0d, while stream %0d's head, replayed %s, asked for that bank (beat present from cycle %0d, previous grant in cycle %0d)",
+                                         w.stream, choose(w.is_release, "release write", "write"), w.seq, own.name(), g, bank, r,
+                                         head.name(), since,
+                                         ref_model.writes[r][ref_model.next_aw[r] - 1].aw_cycle - GRANT_TO_AW_CYCLES));
+    end else grants_fresh_contended++;
+  end
+endfunction
+
+// Each edge, once the port models have stepped: the R beat and the data grant that
+// the AW reveals enter the skid model, which steps up to the last cycle whose reads
+// are known, and then the AW's grant is judged.
+function automatic void revb_edge(bit r_fired);
+  int id;
+  Write w = null;
+  if (!replay_first_check) return;
+  if (r_fired) begin
+    arrival_chunk[cycle] = memory.last_r_chunk();
+    arrival_beat[cycle] = memory.last_r_beat();
+    arrival_bank[cycle] = memory.last_r_bank();
+  end
+  id = memory.last_aw_id();
+  if (id >= 0 && id < NUM_STREAMS && ref_model.next_aw[id] > 0) begin
+    w = ref_model.writes[id][ref_model.next_aw[id] - 1];
+    if (w.aw_cycle != cycle) w = null;
+  end
+  if (w != null) begin
+    if (!w.is_release) begin
+      if (write_bank(w) < 0) skid_model_error($sformatf("%s is not one drain operation", w.name()));
+      else grant_bank[cycle - GRANT_TO_AW_CYCLES] = write_bank(w);
+    end
+  end
+  while (skid_model_cycle <= cycle - GRANT_TO_AW_CYCLES + 1) begin
+    skid_model_step(skid_model_cycle);
+    skid_model_cycle++;
+  end
+  if (w != null) judge_grant(w, cycle);
+endfunction
+
+// a data chunk not yet requested, four or more ahead, not the first of its copy
+function automatic int fault_target(int s);
+  for (int i = ref_model.next_request[s] + 4; i < ref_model.chunks[s].size(); i++) begin
+    Chunk c = ref_model.chunks[s][i];
+    if (!c.is_release && !c.is_first && c.tag < 0) return i;
+  end
+  return -1;
+endfunction
+
+// R to W of a replayed chunk at the head of its stream. Its own path grants each
+// beat PRESENT_TO_GRANT cycles after the skid model has it present, and a second
+// beat BEAT_TO_BEAT cycles after the first; W follows the grant by
+// GRANT_TO_AW_CYCLES. Time beyond that is time spent waiting for other streams.
+function automatic longint replay_path_bound(Chunk c);
+  longint grant = -1;
+  for (int b = 0; b < c.beats; b++) begin
+    longint g = c.present_cycle[b] + PRESENT_TO_GRANT;
+    if (b > 0 && grant + BEAT_TO_BEAT > g) g = grant + BEAT_TO_BEAT;
+    grant = g;
+  end
+  return grant + GRANT_TO_AW_CYCLES - c.r_done_cycle;
+endfunction
+
+task automatic measure_replay(int round, Chunk c);
+  int v = c.stream;
+  Write lw = ref_model.writes[v][c.last_write];
+  Write prev = ref_model.writes[v][c.first_write - 1];
+  longint start = cycle;
+  int ahead = 0;
+  while (!lw.w_seen && cycle - start < 5000) @(posedge clk);
+  if (!lw.w_seen) begin
+    fail($sformatf("replay_first: the victim's replayed %s was not written", c.name()));
+    return;
+  end
+  if (!prev.aw_seen || prev.aw_cycle - GRANT_TO_AW_CYCLES > c.r_done_cycle - 3 || c.present_cycle[0] < 0 ||
+      (c.beats > 1 && c.present_cycle[1] < 0)) begin
+    $display("replay_first round %0d: %s was not at the head of stream %0d when its data came, not measured", round,
+             c.name(), v);
+    return;
+  end
+  for (int b = 0; b < c.beats; b++) if (c.skid_ahead[b] > ahead) ahead = c.skid_ahead[b];
+  if (ahead > SKID_ENTRIES) ahead = SKID_ENTRIES;
+  begin
+    longint d = lw.w_cycle - c.r_done_cycle;
+    longint path = replay_path_bound(c);
+    replay_delay_count++;
+    replay_delay_sum += d;
+    if (d > replay_delay_max) replay_delay_max = d;
+    if (d - path > replay_wait_max) replay_wait_max = d - path;
+    if (d < 64) replay_delay_hist[d]++;
+    $display("replay_first round %0d: stream %0d, %s, R done at %0d (skid ahead %0d/%0d, present at %0d/%0d), last W at %0d: %0d cycles, path bound %0d",
+             round, v, c.name(), c.r_done_cycle, c.skid_ahead[0], c.skid_ahead[1], c.present_cycle[0],
+             c.present_cycle[1], lw.w_cycle, d, path);
+    if (d > path) begin
+      replay_wait_count++;
+      ref_model.fail_or_note(replay_wait_count == 1,
+                             $sformatf("replay_first: replayed %s reached W %0d cycles after its data, %0d more than its path allows; it waited for other streams",
+                                       c.name(), d, d - path));
+    end
+    if (REPLAY_W_CYCLES[ahead] < 0) begin
+      replay_bound_count++;
+      ref_model.fail_or_note(replay_bound_count == 1,
+                             $sformatf("replay_first: a replayed chunk at the head of its stream came behind %0d beats in its skid, for which the specification gives no bound; W %0d cycles after its data (%s)",
+                                       ahead, d, c.name()));
+    end else if (d > REPLAY_W_CYCLES[ahead]) begin
+      replay_bound_count++;
+      ref_model.fail_or_note(replay_bound_count == 1,
+                             $sformatf("replay_first: a replayed chunk at the head of its stream reached W %0d cycles after its data, behind %0d beats in its skid, above %0d (%s)",
+                                       d, ahead, REPLAY_W_CYCLES[ahead], c.name()));
+    end
+  end
+endtask
+
+task automatic replay_round(int round);
+  int victim = round % NUM_STREAMS;
+  int group[$];
+  Chunk cs[$];
+  int pool[$];
+  longint start;
+  bit ok;
+
+  for (int s = 0; s < NUM_STREAMS; s++) if (s != victim) pool.push_back(s);
+  for (int i = 0; i < REPLAY_BLOCKERS; i++) begin
+    int k = test_rng.below(pool.size());
+    group.push_back(pool[k]);
+    pool.delete(k);
+  end
+  group.push_back(victim);
+
+  // one chunk of each faults, and its replay is held
+  foreach (group[i]) begin
+    int x = group[i];
+    int seq;
+    start = cycle;
+    seq = fault_target(x);
+    while (seq < 0 && cycle - start < 2000) begin
+      @(posedge clk);
+      seq = fault_target(x);
+    end
+    if (seq < 0) begin
+      fail($sformatf("replay_first: no chunk of stream %0d to fault", x));
+      return;
+    end
+    mmu.replay_hold_mask[x] = 1'b1;
+    mmu.fault_chunk[chunk_key(x, seq)] = 1;
+    cs.push_back(ref_model.chunks[x][seq]);
+  end
+  start = cycle;
+  do begin
+    @(posedge clk);
+    ok = 1;
+    foreach (cs[i]) if (cs[i].tag < 0 || !mmu.replay_held(cs[i].tag)) ok = 0;
+  end while (!ok && cycle - start < 5000);
+  if (!ok) begin
+    fail("replay_first: the faulted chunks' records did not all arrive");
+    return;
+  end
+
+  // backlogs build behind the held chunks, then the blockers go
+  wait_cycles(REPLAY_BACKLOG_CYCLES);
+  for (int i = 0; i < REPLAY_BLOCKERS; i++) mmu.release_replay(cs[i].tag);
+  start = cycle;
+  do begin
+    @(posedge clk);
+    ok = 1;
+    for (int i = 0; i < REPLAY_BLOCKERS; i++)
+      if (!ref_model.writes[group[i]][cs[i].last_write].aw_seen) ok = 0;
+  end while (!ok && cycle - start < 5000);
+  if (!ok) fail("replay_first: the blockers' replayed chunks were not written");
+
+  // the victim, the only replay in flight, lands while the blockers' backlogs drain
+  mmu.release_replay(cs[REPLAY_BLOCKERS].tag);
+  measure_replay(round, cs[REPLAY_BLOCKERS]);
+  foreach (group[i]) mmu.replay_hold_mask[group[i]] = 1'b0;
+endtask
+
+// Replayed tag taken again. Once a replay on tag T has been written, stream B gets
+// one-chunk copies until one of them (F) is requested on T, and F's translation is
+// held. W then stalls while a filler stream fills the write path, stream C's replayed
+// chunk R gets its data, and F after it, both from bank 0. When W runs again R must be
+// written first. B and C follow the filler in stream order, so that round-robin
+// alone would serve B first.
+localparam int REUSE_ROUNDS = 10;
+localparam int REUSE_SPACERS = 64;
+localparam int REUSE_SETTLE = 30;
+
+int reuse_contended;
+int reuse_violations;
+
+// one 64-byte chunk whose source beat is in bank 0
+function automatic desc_t bank0_copy(int s);
+  return make_copy(s, 64, int'(test_rng.below(32)) * 128, rand_offset(64), 0, 0);
+endfunction
+
+task automatic wait_data(Chunk c, longint limit);
+  longint start = cycle;
+  while (c.r_done_cycle < 0 && cycle - start < limit) @(posedge clk);
+  expect_that(c.r_done_cycle >= 0, $sformatf("replay_first reuse: %s got no data within %0d cycles", c.name(), limit));
+endtask
+
+task automatic wait_aw(int s, int seq, longint limit);
+  longint start = cycle;
+  while (!ref_model.writes[s][seq].aw_seen && cycle - start < limit) @(posedge clk);
+  expect_that(ref_model.writes[s][seq].aw_seen,
+              $sformatf("replay_first reuse: %s was not issued within %0d cycles", ref_model.writes[s][seq].name(), limit));
+endtask
+
+task automatic reuse_round(int round);
+  int filler = test_rng.below(NUM_STREAMS);
+  int step_b = 1 + test_rng.below(NUM_STREAMS - 2);
+  int step_c = step_b + 1 + test_rng.below(NUM_STREAMS - 1 - step_b);
+  int b = (filler + step_b) % NUM_STREAMS;
+  int c = (filler + step_c) % NUM_STREAMS;
+  int a;
+  int pool[$];
+  int base;
+  int tag_t;
+  int tag_r;
+  Chunk replayed;
+  Chunk fresh;
+  Chunk fill_last;
+  Write w_r;
+  Write w_f;
+  longint start;
+  bit fill_ready;
+
+  for (int s = 0; s < NUM_STREAMS; s++) if (s != filler && s != b && s != c) pool.push_back(s);
+  a = pool[test_rng.below(pool.size())];
+
+  // R: the second chunk of C's copy faults, its replay held
+  base = ref_model.chunks[c].size();
+  mmu.fault_chunk[chunk_key(c, base + 1)] = 1;
+  mmu.replay_hold_mask[c] = 1'b1;
+  source.push(make_copy(c, 128, int'(test_rng.below(31)) * 128 + 64, rand_offset(64), 0, 0));
+  wait_requested(c, base + 1, 1000, tag_r);
+  replayed = chunk_of(c, base + 1);
+
+  // T: A's chunk faults and is replayed, written and retired
+  base = ref_model.chunks[a].size();
+  mmu.fault_chunk[chunk_key(a, base + 1)] = 1;
+  mmu.replay_hold_mask[a] = 1'b1;
+  source.push(make_copy(a, 128, int'(test_rng.below(31)) * 128 + 64, rand_offset(64), 0, 0));
+  wait_requested(a, base + 1, 1000, tag_t);
+  start = cycle;
+  while (!mmu.replay_held(tag_t) && cycle - start < 2000) @(posedge clk);
+  mmu.release_replay(tag_t);
+  mmu.replay_hold_mask[a] = 1'b0;
+  wait_copies_done(a, ref_model.copies_done(a) + 1, 3000);
+  wait_cycles(4);
+  if (tag_t < 0 || replayed == null) return;
+
+  // F: B's one-chunk copies until one is requested on T. The others are written and
+  // keep their tags, as their B responses are held.
+  memory.b_hold_mask[b] = 1'b1;
+  fresh = null;
+  for (int i = 0; i < REUSE_SPACERS && fresh == null; i++) begin
+    int tag;
+    base = ref_model.chunks[b].size();
+    mmu.hold_chunk[chunk_key(b, base)] = 1;
+    source.push(bank0_copy(b));
+    wait_requested(b, base, 1000, tag);
+    if (tag == tag_t) fresh = chunk_of(b, base);
+    else mmu.hold_chunk.delete(chunk_key(b, base));
+  end
+  if (fresh == null) begin
+    $display("replay_first reuse round %0d: no chunk of stream %0d took tag %0d", round, b, tag_t);
+    memory.b_hold_mask[b] = 1'b0;
+    mmu.hold_chunk.delete();
+    mmu.replay_hold_mask[c] = 1'b0;
+    mmu.release_replays();
+    wait_idle("replay_first reuse", 10000);
+    return;
+  end
+  start = cycle;
+  while (ref_model.next_aw[b] < fresh.first_write && cycle - start < 2000) @(posedge clk);
+  wait_cycles(20);
+
+  // W stalls and the filler fills the write path
+  memory.aw_ready_pm = 0;
+  memory.w_ready_pm = 0;
+  base = ref_model.chunks[filler].size();
+  source.push(make_copy(filler, 64 * test_rng.range(32, 44), rand_offset(64), rand_offset(64), 0, 0));
+  start = cycle;
+  do begin
+    @(posedge clk);
+    fill_ready = ref_model.chunks[filler].size() > base;
+    for (int i = base; i < ref_model.chunks[filler].size(); i++)
+      if (ref_model.chunks[filler][i].r_done_cycle < 0) fill_ready = 0;
+  end while (!fill_ready && cycle - start < 2000);
+  fill_last = ref_model.chunks[filler][ref_model.chunks[filler].size() - 1];
+  wait_cycles(REUSE_SETTLE);
+
+  // R's data, then F's
+  mmu.release_replay(tag_r);
+  mmu.replay_hold_mask[c] = 1'b0;
+  wait_data(replayed, 2000);
+  wait_cycles(REUSE_SETTLE);
+  mmu.hold_chunk.delete(chunk_key(b, fresh.seq));
+  wait_data(fresh, 2000);
+  wait_cycles(REUSE_SETTLE + test_rng.below(20));
+
+  memory.aw_ready_pm = 1000;
+  memory.w_ready_pm = 1000;
+  wait_aw(c, replayed.first_write, 2000);
+  wait_aw(b, fresh.first_write, 2000);
+  wait_aw(filler, fill_last.last_write, 2000);
+  w_r = ref_model.writes[c][replayed.first_write];
+  w_f = ref_model.writes[b][fresh.first_write];
+
+  // the filler's last write left after R's, so the drain had held fresh beats ready
+  // since before R's data came, and R and F both waited for it
+  if (w_r.aw_seen && w_f.aw_seen && ref_model.writes[filler][fill_last.last_write].aw_cycle > w_r.aw_cycle) begin
+    reuse_contended++;
+    if (w_f.aw_cycle < w_r.aw_cycle) begin
+      reuse_violations++;
+      ref_model.fail_or_note(reuse_violations == 1,
+                             $sformatf("replay_first: fresh %s, on the tag of a replay written before, was written at cycle %0d, ahead of replayed %s, the head of its stream with its data since cycle %0d (written at %0d); a stream whose oldest chunk not yet written is a replayed chunk whose data has arrived is served ahead of every stream whose oldest chunk is fresh",
+                                       fresh.name(), w_f.aw_cycle, replayed.name(), replayed.r_done_cycle, w_r.aw_cycle));
+    end
+  end
+  $display("replay_first reuse round %0d: streams %0d/%0d/%0d/%0d (T, F, R, filler), tag %0d, R written at %0d, F at %0d",
+           round, a, b, c, filler, tag_t, w_r.aw_cycle, w_f.aw_cycle);
+  memory.b_hold_mask[b] = 1'b0;
+  wait_idle("replay_first reuse", 10000);
+endtask
+
+// The phase closes the faults run; +test=replay_first runs it alone
+task automatic phase_replay_first();
+  logic [31:0] v;
+  string hist;
+  string latest;
+  scenario_begin("replay_first");
+  watchdog_cycles = cycle + 40000;
+  revb_quiet("replay_first");
+  memory.r_order = R_RANDOM;
+  memory.r_gap_pm = 300;
+  memory.read_latency_lo = 20;
+  memory.read_latency_hi = 100;
+  memory.b_latency_lo = 8;
+  memory.b_latency_hi = 60;
+  mmu.latency_lo = 8;
+  mmu.latency_hi = 40;
+  source.gap_pm = 0;
+  grants_seen = 0;
+  grants_judged = 0;
+  grants_replay = 0;
+  grants_replay_contended = 0;
+  grants_fresh_contended = 0;
+  replay_first_violations = 0;
+  replay_delay_max = 0;
+  replay_wait_max = 0;
+  replay_wait_count = 0;
+  replay_bound_count = 0;
+  replay_delay_sum = 0;
+  replay_delay_count = 0;
+  wait_tag_share(REPLAY_TAG_SHARE);
+
+  // Grants are found from their AWs, so AWREADY stays high throughout
+  skid_model_start();
+  replay_first_check = 1;
+  traffic_stop = 0;
+  fork
+    steady_copies(ALL_STREAMS, 2, 1, 300);
+    begin
+      wait_cycles(1500);
+      for (int round = 0; round < REPLAY_ROUNDS; round++) replay_round(round);
+      traffic_stop = 1;
+    end
+  join
+  wait_idle("replay_first", 20000);
+  replay_first_check = 0;
+  read_settled(REG_COUNT_REPLAY_WAIT, v);
+  $display("replay_first: COUNT_REPLAY_WAIT reads %0d", v);
+
+  hist = "";
+  for (int d = 0; d < 64; d++) if (replay_delay_hist[d] > 0) hist = {hist, $sformatf(" %0d:%0d", d, replay_delay_hist[d])};
+  latest = "";
+  foreach (present_latest[s]) latest = {latest, $sformatf(" %0d:%0d", s, present_latest[s])};
+  $display("replay_first: %0d of %0d grants judged, %0d to replayed heads; a replayed head beat a waiting fresh head %0d times, a fresh head another %0d times; %0d violations",
+           grants_judged, grants_seen, grants_replay, grants_replay_contended, grants_fresh_contended,
+           replay_first_violations);
+  $display("replay_first: latest presence after R by beats ahead in the skid, beats:cycles (-1 for none)%s", latest);
+  $display("replay_first: R to W of the replayed chunks, cycles:count%s; %0d waited beyond their path",
+           hist, replay_wait_count);
+  if (replay_delay_count < REPLAY_ROUNDS / 2) fail($sformatf("replay_first: only %0d replayed chunks measured", replay_delay_count));
+  $display("FIGURE replay_completion_cycles_max %0d", replay_delay_max);
+  $display("FIGURE replay_completion_cycles_mean %0.2f",
+           replay_delay_count > 0 ? real'(replay_delay_sum) / real'(replay_delay_count) : 0.0);
+  $display("FIGURE replay_wait_cycles_max %0d", replay_wait_max);
+  if (grants_judged < grants_seen * 9 / 10)
+    fail($sformatf("testbench: only %0d of %0d grants judged", grants_judged, grants_seen));
+  if (replay_first_violations == 0 && grants_replay_contended < 50)
+    fail($sformatf("testbench: replayed heads met a waiting fresh head only %0d times",
+                   grants_replay_contended + replay_first_violations));
+
+  // replayed tag taken again by a fresh head
+  watchdog_cycles = cycle + 40000;
+  memory.read_latency_lo = 20;
+  memory.read_latency_hi = 60;
+  memory.r_gap_pm = 0;
+  reuse_contended = 0;
+  reuse_violations = 0;
+  for (int round = 0; round < REUSE_ROUNDS; round++) reuse_round(round);
+  $display("replay_first reuse: %0d of %0d rounds met a fresh head on a replayed tag with a replayed head; %0d violations",
+           reuse_contended, REUSE_ROUNDS, reuse_violations);
+  if (reuse_contended < REUSE_ROUNDS / 2)
+    fail($sformatf("testbench: only %0d rounds had a fresh head on a replayed tag wait with a replayed head",
+                   reuse_contended));
+  scenario_end();
+endtask
+
+task automatic test_replay_first();
+  start_up();
+  phase_replay_first();
+  final_checks("replay_first", 20000);
+endtask
+
+// ------------------------------------------------------------------ hold_on_miss
+
+localparam int HOLD_SETTLE_CYCLES = 64;
+
+// CONTROL written and read back, so that the write has been served
+task automatic write_control(logic [31:0] value);
+  logic [31:0] v;
+  ring_write(REG_CONTROL, value);
+  ring_read(REG_CONTROL, v);
+  if (v != value) fail($sformatf("CONTROL reads 0x%0h after writing 0x%0h", v, value));
+endtask
+
+// The bit has reached the splitter once HOLD_SETTLE_CYCLES have passed, and every
+// chunk cut before that has been requested; from then on every request is judged.
+task automatic hold_set();
+  write_control(1);
+  wait_cycles(HOLD_SETTLE_CYCLES);
+  ref_model.hold_on_miss_since = cycle;
+  ref_model.hold_on_miss_check = 1;
+endtask
+
+function automatic void overlap_clear();
+  for (int s = 0; s < NUM_STREAMS; s++) ref_model.at_mmu_requests_max[s] = 0;
+endfunction
+
+// With the bit clear the splitter cuts ahead of the MMU as in Rev A: some chunks of
+// one stream are at the MMU together, on at least four streams.
+function automatic void overlap_check(string phase);
+  int streams = 0;
+  string text = "";
+  for (int s = 0; s < NUM_STREAMS; s++) begin
+    if (ref_model.at_mmu_requests_max[s] >= 2) streams++;
+    text = {text, $sformatf(" %0d", ref_model.at_mmu_requests_max[s])};
+  end
+  $display("hold_on_miss %s: most translations outstanding at once, by stream:%s", phase, text);
+  if (streams < 4)
+    fail($sformatf("hold_on_miss %s: with HOLD_ON_MISS clear only %0d streams had two translations outstanding at once",
+                   phase, streams));
+endfunction
+
+// with the bit set, every stream still has chunks cut and translated
+task automatic hold_phase(string phase, int cycles_long);
+  int cut[STREAM_SLOTS];
+  longint judged = ref_model.hold_requests_judged;
+  for (int s = 0; s < NUM_STREAMS; s++) cut[s] = ref_model.translated_count[s];
+  wait_cycles(cycles_long);
+  for (int s = 0; s < NUM_STREAMS; s++)
+    if (ref_model.translated_count[s] - cut[s] < 4)
+      fail($sformatf("hold_on_miss %s: stream %0d had only %0d chunks translated in %0d cycles", phase, s,
+                     ref_model.translated_count[s] - cut[s], cycles_long));
+  $display("hold_on_miss %s: %0d translation requests judged", phase, ref_model.hold_requests_judged - judged);
+  if (ref_model.hold_requests_judged - judged < 50)
+    fail($sformatf("hold_on_miss %s: only %0d requests judged", phase, ref_model.hold_requests_judged - judged));
+endtask
+
+task automatic free_phase(string phase, int cycles_long);
+  wait_cycles(HOLD_SETTLE_CYCLES);
+  overlap_clear();
+  wait_cycles(cycles_long);
+  overlap_check(phase);
+endtask
+
+// The phase closes the ring run; +test=hold_on_miss runs it alone. TAG_SHARE goes
+// back to its reset value, as the ring run leaves it at 4.
+task automatic phase_hold_on_miss();
+  logic [31:0] v;
+  scenario_begin("hold_on_miss");
+  watchdog_cycles = cycle + 40000;
+  revb_quiet("hold_on_miss");
+  memory.r_order = R_RANDOM;
+  memory.read_latency_lo = 10;
+  memory.read_latency_hi = 80;
+  memory.b_latency_lo = 4;
+  memory.b_latency_hi = 40;
+  mmu.latency_lo = 20;
+  mmu.latency_hi = 60;
+  mmu.fault_pm = 80;
+  mmu.refault_pm = 150;
+  mmu.replay_delay_lo = 10;
+  mmu.replay_delay_hi = 150;
+  source.gap_pm = 100;
+  ring.background_pm = 200;
+  wait_tag_share(TAG_SHARE_RESET);
+  traffic_stop = 0;
+  fork
+    steady_copies(ALL_STREAMS, 2, 0, 500);
+    begin
+      // bit clear: the splitter runs ahead of the MMU
+      wait_cycles(200);
+      free_phase("clear", 1200);
+
+      // set in mid-traffic: one chunk at the MMU or faulted per stream
+      hold_set();
+      hold_phase("set", 2500);
+
+      // cleared in mid-traffic
+      ref_model.hold_on_miss_check = 0;
+      write_control(0);
+      free_phase("cleared", 1200);
+
+      // set again, then a ring reset alone brings it back to 0
+      hold_set();
+      hold_phase("set again", 1500);
+      ref_model.hold_on_miss_check = 0;
+      ring_reset_pulse(test_rng.range(4, 10));
+      ring_read(REG_CONTROL, v);
+      if (v != 0) fail($sformatf("CONTROL reads 0x%0h after a ring reset", v));
+      free_phase("after the ring reset", 1500);
+      traffic_stop = 1;
+    end
+  join
+  wait_idle("hold_on_miss", 20000);
+  $display("hold_on_miss: %0d translation requests judged with the bit set, %0d of them after a fault of the stream's previous chunk; %0d violations",
+           ref_model.hold_requests_judged, ref_model.hold_requests_after_fault, ref_model.hold_on_miss_violations);
+  if (ref_model.hold_on_miss_violations == 0 && ref_model.hold_requests_after_fault < 10)
+    fail($sformatf("testbench: only %0d requests judged after a faulted chunk", ref_model.hold_requests_after_fault));
+  scenario_end();
+endtask
+
+task automatic test_hold_on_miss();
+  start_up();
+  phase_hold_on_miss();
+  final_checks("hold_on_miss", 20000);
+endtask
+
+// ------------------------------------------------------------------ workload_hold
+
+// The workload's traffic with HOLD_ON_MISS set. Its rate is measured for the
+// specification and has no bound, while every request is still judged by the hold.
+task automatic test_workload_hold();
+  bit done = 0;
+  watchdog_cycles = 100000;
+  memory.r_order = R_RUNS8;
+  memory.read_latency_lo = 24;
+  memory.read_latency_hi = 230;
+  memory.b_latency_lo = 8;
+  memory.b_latency_hi = 120;
+  memory.ar_ready_pm = 950;
+  mmu.latency_lo = 8;
+  mmu.latency_hi = 60;
+  source.gap_pm = 100;
+  start_up();
+  hold_set();
+  fork
+    begin
+      stream_copies(ALL_STREAMS, 1_150_000, 4096, 16384, 64, 1000, 2);
+      done = 1;
+    end
+    measure_window(ALL_STREAMS, 64, done);
+  join
+  if (window_cycles < 2000) fail($sformatf("steady window of only %0d cycles", window_cycles));
+  $display("FIGURE hold_read_beats_pct %s", percent(window_r, window_cycles));
+  $display("FIGURE hold_write_beats_pct %s", percent(window_w, window_cycles));
+  window_report("steady, HOLD_ON_MISS set,");
+  final_checks("workload_hold", 20000);
+  $display("workload_hold: %0d translation requests judged with the bit set, %0d violations", ref_model.hold_requests_judged,
+           ref_model.hold_on_miss_violations);
+endtask
--- a/tb/drongo_ce_tb.sv
+++ b/tb/drongo_ce_tb.sv
@@ -390,8 +390,10 @@
       ref_model.end_cycle(cycle, !up_now);
       ref_model.note_response_wait(cycle, p.arvalid === 1'b1 && p.arready !== 1'b1);
       if (p.req_valid === 1'b1 && p.req_ready !== 1'b1) ref_model.note_request_busy(cycle);
-      if (up_now) skid_watch(p.rready, fired[0], memory.last_r_bank());
-      else skid_clear();
+      if (up_now) begin
+        skid_watch(p.rready, fired[0], memory.last_r_bank());
+        revb_edge(fired[0]);
+      end else skid_clear();
       if (fired[0]) run_r++;
       if (fired[1]) run_w++;
       if (measuring) begin
@@ -556,6 +558,9 @@
       ring_read(8'h20 + 8'(k), v);
       if (k != CNT_REPLAY_WAIT && longint'(v) != ref_model.count[k])
         fail($sformatf("counter 0x%02h reads %0d, expected %0d", 8'h20 + k, v, ref_model.count[k]));
+      // in Rev B a replayed head is never passed over, so COUNT_REPLAY_WAIT stays 0
+      if (k == CNT_REPLAY_WAIT && v != 0)
+        fail($sformatf("COUNT_REPLAY_WAIT reads %0d when idle; in Rev B it stays 0", v));
     end
   endtask
 
@@ -686,6 +691,7 @@
   endfunction
 
   `include "drongo_ce_scenarios.svh"
+  `include "drongo_ce_revb.svh"
   `include "drongo_ce_tests.svh"
 
   // ------------------------------------------------------------------ start
--- a/tb/drongo_ce_tb_pkg.sv
+++ b/tb/drongo_ce_tb_pkg.sv
@@ -24,6 +24,23 @@
   // pushes to a queue in an array whose size is not a power of two.
   localparam int STREAM_SLOTS = 16;
 
+  // ID bits 15:8, a constant of the RTL that reads the same in Rev A and Rev B
+  localparam int ID_REVISION = 1;
+
+  // With AWREADY high, the AW of a drained beat leaves this many cycles after the
+  // drain's grant: grant in cycle 2 of the in-order path, AW and W valid in cycle 8
+  // (specification, Drain). The monitor of replay_first finds each grant from it.
+  localparam int GRANT_TO_AW_CYCLES = 6;
+
+  // Rev B: latest cycle after its R handshake at which a beat is present in the reorder
+  // buffer, and at which a replayed chunk at the head of its stream reaches W while no
+  // other stream's head is a replay, by the beats that its skid held when it came (the
+  // larger count of the chunk's two beats), from the table of Drongo-CE
+  // specification, Rev B, which the replay bound script generates for skids of
+  // nine beats.
+  localparam int PRESENT_CYCLES[10] = '{1, 6, 9, 11, 12, 14, 16, 18, 19, 19};
+  localparam int REPLAY_W_CYCLES[10] = '{9, 15, 18, 20, 21, 23, 25, 27, 28, 28};
+
   // latency bounds under which full rate holds
   localparam int RATE_MMU_CYCLES = 64;
   localparam int RATE_READ_CYCLES = 256;
--- a/tb/drongo_ce_tests.svh
+++ b/tb/drongo_ce_tests.svh
@@ -585,6 +585,7 @@
   wait_cycles(200);
   mmu.stray_replay_pm = 0;
   if (mmu.idle_strays != 0) fail("idle stray responses were not all taken");
+  phase_replay_first();
   final_checks("faults", 10000);
   if (ref_model.count[CNT_FAULTS] == 0 || ref_model.count[CNT_STRAY_RSP] == 0 || ref_model.count[CNT_REPLAY_DROPS] == 0 ||
       (ref_model.count[CNT_AXI_ERRORS] == 0 && !phases_only))
@@ -1011,7 +1012,11 @@
   wait_idle("TAG_SHARE copy", 10000);
   ref_model.tag_share_check = 0;
 
-  // HOLD_ON_MISS is stored and synchronized; in Rev A it changes nothing
+  // The revision field is the same in both revisions
+  if (ring.revision != ID_REVISION)
+    fail($sformatf("ID reads revision %0d, expected %0d", ring.revision, ID_REVISION));
+
+  // HOLD_ON_MISS holds stream 2 at the splitter while a chunk of it is at the MMU
   ring_write(REG_CONTROL, 1);
   wait_ring(SNAPSHOT_AGE_RING + 4);
   mmu.latency_lo = 60;
@@ -1019,10 +1024,8 @@
   for (int s = 0; s < NUM_STREAMS; s++) ref_model.at_mmu_requests_max[s] = 0;
   source.push(make_copy(2, 4096, 0, 0, 1, 0));
   wait_idle("HOLD_ON_MISS copy", 5000);
-  if (ring.revision == 1 && ref_model.at_mmu_requests_max[2] < 2)
-    fail("with HOLD_ON_MISS set, stream 2 never had two translations outstanding (Rev A ignores the bit)");
-  if (ring.revision == 2 && ref_model.at_mmu_requests_max[2] > 1)
-    fail($sformatf("with HOLD_ON_MISS set in Rev B, stream 2 had %0d translations outstanding",
+  if (ref_model.at_mmu_requests_max[2] > 1)
+    fail($sformatf("with HOLD_ON_MISS set, stream 2 had %0d translations outstanding at once",
                    ref_model.at_mmu_requests_max[2]));
   ring_write(REG_CONTROL, 0);
 
@@ -1045,6 +1048,7 @@
   fork
     repeat (6) read_all_status();
   join
+  phase_hold_on_miss();
   final_checks("ring", 20000);
   read_all_status();
 endtask
@@ -1150,6 +1154,9 @@
     "ring": test_ring();
     "long_latency": test_long_latency();
     "fence": test_fence();
+    "replay_first": test_replay_first();
+    "hold_on_miss": test_hold_on_miss();
+    "workload_hold": test_workload_hold();
     default: fail($sformatf("unknown run %s", test_name));
   endcase
   finish_run();
--- a/tb/mmu_model.svh
+++ b/tb/mmu_model.svh
@@ -127,6 +127,21 @@
     held_replays.delete();
   endfunction
 
+  // one held replay goes out now
+  function void release_replay(int tag);
+    foreach (held_replays[i])
+      if (held_replays[i] == tag) begin
+        held_replays.delete(i);
+        urgent_replays.push_back(tag);
+        return;
+      end
+  endfunction
+
+  function bit replay_held(int tag);
+    foreach (held_replays[i]) if (held_replays[i] == tag) return 1;
+    return 0;
+  endfunction
+
   function void drop_held_replays();
     held_replays.delete();
   endfunction
--- a/tb/ref_model.svh
+++ b/tb/ref_model.svh
@@ -129,6 +129,14 @@
   longint latency_count;
   longint latency_sum;
 
+  // Rev B change (b), judged at every translation request while set: with
+  // HOLD_ON_MISS in force, the stream has no earlier chunk at the MMU or faulted.
+  bit hold_on_miss_check;
+  longint hold_on_miss_since;
+  longint hold_requests_judged;
+  longint hold_requests_after_fault;
+  longint hold_on_miss_violations;
+
   function new(longint unsigned seed);
     rng = new(seed ^ 64'h5EED_0F0F_0000_0001);
     map_seed = rng.next();
@@ -146,6 +154,11 @@
     latency_count = 0;
     latency_sum = 0;
     next_copy_id = 0;
+    hold_on_miss_check = 0;
+    hold_on_miss_since = 0;
+    hold_requests_judged = 0;
+    hold_requests_after_fault = 0;
+    hold_on_miss_violations = 0;
     clear_state();
   endfunction
 
@@ -453,6 +466,18 @@
       if (stream != c.stream || src != c.src_va || dst != c.dst_va)
         fail($sformatf("replayed request of tag %0d carries stream %0d src_va 0x%0h dst_va 0x%0h, expected %s",
                        tag, stream, src, dst, c.name()));
+      // a chunk cut under HOLD_ON_MISS had no other chunk of its stream at the MMU, and
+      // none can have been cut since: it is the only one
+      if (hold_on_miss_check && c.first_request_cycle >= hold_on_miss_since) begin
+        hold_requests_judged++;
+        if (at_mmu_count[c.stream] != 1) begin
+          hold_on_miss_violations++;
+          if (hold_on_miss_violations <= 3)
+            fail_or_note(hold_on_miss_violations == 1,
+                         $sformatf("HOLD_ON_MISS: replayed request of %s with %0d other chunks of stream %0d at the MMU or faulted",
+                                   c.name(), at_mmu_count[c.stream] - 1, c.stream));
+        end
+      end
       tag_state[tag] = TAG_AT_MMU;
       c.request_cycle = cyc;
       at_mmu_requests[c.stream]++;
@@ -508,8 +533,22 @@
 
     check_reserve(stream, tag, cyc);
 
+    // HOLD_ON_MISS: no chunk is cut for a stream with a chunk at the MMU or faulted
+    if (hold_on_miss_check && cyc >= hold_on_miss_since) begin
+      hold_requests_judged++;
+      if (n.seq > 0) if (chunks[stream][n.seq - 1].faults > 0) hold_requests_after_fault++;
+      if (at_mmu_count[stream] != 0) begin
+        hold_on_miss_violations++;
+        if (hold_on_miss_violations <= 3)
+          fail_or_note(hold_on_miss_violations == 1,
+                       $sformatf("HOLD_ON_MISS: request on tag %0d for %s while %0d earlier chunks of stream %0d are at the MMU or faulted%s",
+                                 tag, n.name(), at_mmu_count[stream], stream, oldest_at_mmu(stream)));
+      end
+    end
+
     n.tag = tag;
     n.request_cycle = cyc;
+    n.first_request_cycle = cyc;
     tag_chunk[tag] = n;
     tag_state[tag] = TAG_AT_MMU;
     next_request[stream]++;
@@ -525,6 +564,24 @@
     return n;
   endfunction
 
+  // the oldest chunk of stream s that is at the MMU or faulted, for messages
+  function string oldest_at_mmu(int s);
+    for (int i = 0; i < next_request[s]; i++) begin
+      Chunk c = chunks[s][i];
+      if (c.tag >= 0 && !c.translated && tag_chunk[c.tag] == c)
+        return $sformatf(" (oldest: %s, state %s, requested at cycle %0d)", c.name(), tag_state[c.tag].name(),
+                         c.request_cycle);
+    end
+    return "";
+  endfunction
+
+  // A check of a Rev B change fails the run once and then only counts and notes, so that
+  // the run still ends with its figures on a design without the change.
+  function void fail_or_note(bit first, string msg);
+    if (first) fail(msg);
+    else $display("note cycle %0d: %s", cycle, msg);
+  endfunction
+
   // A stream with work keeps a reserve of 3 less the tags it holds. A tag that
   // a stream took beyond its own reserve must have left the free tags covering
   // every other reserve. The cut that took the tag is not seen, so the take
@@ -1186,6 +1243,10 @@
       REG_COUNT_REPLAY_WAIT: begin
         if (hist_count[int'(last % HISTORY)][CNT_REPLAYS] == 0 && replays_since_reset == 0 && value != 0)
           fail($sformatf("%s: no replay has been accepted since reset", what));
+        // Rev B serves a stream whose head is a replay ahead of every other, so no
+        // such cycle can occur
+        else if (value != 0)
+          fail($sformatf("%s: in Rev B no stream with a fresh head is served while a replayed head asks", what));
       end
       REG_STREAM_FAULT, REG_STREAM_AT_MMU: begin
         must = 16'hFFFF;
--- a/tb/ref_records.svh
+++ b/tb/ref_records.svh
@@ -48,6 +48,7 @@
   // translation
   int tag = -1;
   longint request_cycle = -1;
+  longint first_request_cycle = -1;
   bit translated;
   longint translate_cycle = -1;
   bit in_replay;
@@ -69,6 +70,8 @@
   int beats_seen;
   int beats_present;
   longint beat_cycle[2] = '{-1, -1};
+  int skid_ahead[2] = '{-1, -1};
+  longint present_cycle[2] = '{-1, -1};
   longint r_done_cycle = -1;
   bit completed_last;
   bit read_error;
