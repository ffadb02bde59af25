// Directed phases from the protocol models' scenarios

string scenario_name;
string scenario_error;
bit scenario_open = 0;

task automatic scenario_begin(string name);
  scenario_name = name;
  scenario_error = "";
  scenario_open = 1;
  mark_count = error_count;
  first_error_since_mark = "";
  $display("phase %s starts at cycle %0d", name, cycle);
endtask

function automatic void expect_that(bit ok, string reason);
  if (!ok && scenario_error == "") scenario_error = $sformatf("cycle %0d: %s", cycle, reason);
endfunction

// A phase fails on its own checks or on any scoreboard error raised during it
task automatic scenario_end();
  string reason = scenario_error;
  scenario_open = 0;
  if (reason == "" && error_count != mark_count) reason = $sformatf("scoreboard: %s", first_error_since_mark);
  if (reason == "") $display("SCENARIO %s PASS", scenario_name);
  else begin
    $display("SCENARIO %s FAIL: %s", scenario_name, reason);
    if (error_count == mark_count) fail($sformatf("scenario %s: %s", scenario_name, reason));
  end
endtask

// A ternary of two string literals is a packed value in the simulator, and the
// shorter one prints padded, so message words are chosen here
function automatic string choose(bit which, string if_set, string if_clear);
  if (which) return if_set;
  return if_clear;
endfunction

// The register's value once every earlier event has reached the ring's snapshot
task automatic read_settled(logic [7:0] addr, output logic [31:0] value);
  wait_ring(SNAPSHOT_AGE_RING + 8);
  ring_read(addr, value);
endtask

task automatic wait_tag_share(logic [8:0] share);
  logic [31:0] v;
  ring_write(REG_TAG_SHARE, 32'(share));
  ring_read(REG_TAG_SHARE, v);
  while (cycle <= ref_model.tag_share_settled) @(posedge clk);
endtask

// The chunk may not exist yet: the descriptor is still at the port
function automatic Chunk chunk_of(int stream, int seq);
  if (seq >= ref_model.chunks[stream].size()) return null;
  return ref_model.chunks[stream][seq];
endfunction

function automatic int tag_of(int stream, int seq);
  Chunk c = chunk_of(stream, seq);
  return c == null ? -1 : c.tag;
endfunction

task automatic wait_requested(int stream, int seq, longint limit, output int tag);
  longint start = cycle;
  tag = tag_of(stream, seq);
  while (tag < 0 && cycle - start < limit) begin
    @(posedge clk);
    tag = tag_of(stream, seq);
  end
  expect_that(tag >= 0, $sformatf("stream %0d chunk %0d was not requested within %0d cycles", stream, seq, limit));
endtask

task automatic wait_records(int tag, int records, longint limit);
  longint start = cycle;
  while (mmu.records(tag) < records && cycle - start < limit) @(posedge clk);
  expect_that(mmu.records(tag) >= records,
              $sformatf("tag %0d: %0d records seen on mmu_flt within %0d cycles, expected %0d", tag, mmu.records(tag),
                        limit, records));
endtask

task automatic wait_copies_done(int stream, int copies, longint limit);
  longint start = cycle;
  while (ref_model.copies_done(stream) < copies && cycle - start < limit) @(posedge clk);
  expect_that(ref_model.copies_done(stream) >= copies,
              $sformatf("stream %0d retired %0d copies within %0d cycles, expected %0d", stream,
                        ref_model.copies_done(stream), limit, copies));
endtask

task automatic wait_write(int stream, int seq, bit for_b, longint limit);
  longint start = cycle;
  Write w;
  while (cycle - start < limit) begin
    if (seq < ref_model.writes[stream].size()) begin
      w = ref_model.writes[stream][seq];
      if (for_b ? w.b_seen : w.w_seen) break;
    end
    @(posedge clk);
  end
  expect_that(seq < ref_model.writes[stream].size() &&
              (for_b ? ref_model.writes[stream][seq].b_seen : ref_model.writes[stream][seq].w_seen),
              $sformatf("stream %0d write %0d: no %s within %0d cycles", stream, seq, for_b ? "B" : "W beat", limit));
endtask

// status byte of a release, read back from the memory
function automatic logic [7:0] release_status(Write w);
  int lane = 0;
  for (int i = 0; i < 8; i++) if (w.strobe[8*i]) lane = i;
  return memory.read_block(longint'(w.addr) >> 6)[64*lane + 32 +: 8];
endfunction

// ------------------------------------------------------------------ reserve_for_new_work

// Idle streams keep no reserve (Tags). Stream A fills its limit behind held
// translations and stream B takes every tag left. Stream C then gets a copy
// with no tag free, and once B's translations are let go, B must leave its
// first frees to C's reserve, which the reference model judges at each tag
// that B takes.
task automatic scenario_reserve_for_new_work();
  int a = 0;
  int b = 1;
  int c = 2;
  int copies_b;
  int copies_c;
  longint judged;
  longint start;
  scenario_begin("reserve_for_new_work");
  mmu.latency_lo = 1;
  mmu.latency_hi = 2;
  mmu.hold_mask = 16'(1 << a) | 16'(1 << b);

  for (int i = 0; i < 6; i++) source.push(make_copy(a, 8192, 0, 0, 0, 0));
  start = cycle;
  while (ref_model.held[a] < STREAM_TAG_LIMIT && cycle - start < 3000) @(posedge clk);
  copies_b = ref_model.copies_done(b);
  for (int i = 0; i < 2; i++) source.push(make_copy(b, 8192, 0, 0, 0, 0));
  start = cycle;
  while (ref_model.held_total < NUM_TAGS && cycle - start < 3000) @(posedge clk);
  wait_cycles(200);
  expect_that(ref_model.held[a] == STREAM_TAG_LIMIT && ref_model.held[b] == NUM_TAGS - STREAM_TAG_LIMIT,
              $sformatf("streams A and B hold %0d and %0d tags, expected %0d and %0d, since idle streams keep no reserve",
                        ref_model.held[a], ref_model.held[b], STREAM_TAG_LIMIT, NUM_TAGS - STREAM_TAG_LIMIT));

  copies_c = ref_model.copies_done(c);
  source.push(make_copy(c, 4096, 0, 0, 0, 0));
  wait_cycles(200);
  expect_that(ref_model.held[c] == 0, $sformatf("stream C holds %0d tags with none free", ref_model.held[c]));

  judged = ref_model.reserve_judged;
  mmu.hold_mask = 16'(1 << a);
  wait_copies_done(c, copies_c + 1, 6000);
  wait_copies_done(b, copies_b + 2, 6000);
  expect_that(ref_model.reserve_judged > judged, "testbench: no tag of stream B or C was judged against the reserves");
  $display("reserve_for_new_work: %0d tags judged against the reserves", ref_model.reserve_judged - judged);

  mmu.hold_mask = 0;
  wait_idle("reserve_for_new_work", 20000);
  scenario_end();
endtask

// ------------------------------------------------------------------ reserve_carry

// Stream A fills every tag it may take behind an unanswered first chunk, which
// then faults. Stream B's first two chunks share a destination block, so B needs
// two tags of its reserve at once.
task automatic scenario_reserve_carry();
  int a = 0;
  int b = 1;
  int base_a;
  int base_b;
  int tag_a0;
  int records_a0;
  int copies_b;
  int writes_a;
  logic [31:0] v;
  longint start;
  scenario_begin("reserve_carry");
  mmu.latency_lo = 1;
  mmu.latency_hi = 2;
  mmu.replay_delay_lo = 2;
  mmu.replay_delay_hi = 4;
  wait_tag_share(256);

  base_a = ref_model.chunks[a].size();
  writes_a = ref_model.next_aw[a];
  mmu.hold_chunk[chunk_key(a, base_a)] = 1;
  mmu.fault_chunk[chunk_key(a, base_a)] = 1;
  mmu.replay_hold_mask[a] = 1;
  source.push(make_copy(a, 64 * 1024, 0, 0, 1, 0));
  wait_requested(a, base_a, 1000, tag_a0);
  records_a0 = mmu.records(tag_a0);

  start = cycle;
  do ring_read(REG_TAGS_FREE, v);
  while (v != NUM_TAGS - STREAM_TAG_LIMIT && cycle - start < 8000);
  expect_that(v == NUM_TAGS - STREAM_TAG_LIMIT,
              $sformatf("TAGS_FREE reads %0d with A0 held, expected %0d", v, NUM_TAGS - STREAM_TAG_LIMIT));
  expect_that(ref_model.held[a] == STREAM_TAG_LIMIT,
              $sformatf("stream A holds %0d tags, expected %0d", ref_model.held[a], STREAM_TAG_LIMIT));

  mmu.hold_chunk.delete(chunk_key(a, base_a));
  wait_records(tag_a0, records_a0 + 1, 1000);

  base_b = ref_model.chunks[b].size();
  copies_b = ref_model.copies_done(b);
  source.push(make_copy(b, 512, 'h10, 'h30, 1, 0));
  wait_copies_done(b, copies_b + 1, 4000);
  for (int i = base_b; i < ref_model.chunks[b].size(); i++) begin
    Chunk c = ref_model.chunks[b][i];
    expect_that(c.translated && (c.is_release || c.beats_present == c.beats),
                $sformatf("stream B chunk %0d: translated %0d, %0d of %0d beats present", i, c.translated,
                          c.beats_present, c.beats));
  end
  expect_that(ref_model.chunks[b].size() - base_b == 6,
              $sformatf("stream B's copy was cut into %0d chunks, expected five and a release",
                        ref_model.chunks[b].size() - base_b));
  if (ref_model.copies_done(b) > copies_b) begin
    Copy c = ref_model.copies[b][copies_b];
    expect_that(release_status(ref_model.writes[b][c.last_write]) == 0, "stream B's release status is not 0");
  end
  expect_that(ref_model.held_max[a] <= STREAM_TAG_LIMIT,
              $sformatf("stream A held %0d tags", ref_model.held_max[a]));
  expect_that(ref_model.next_aw[a] == writes_a, $sformatf("stream A issued %0d writes before A0's replay",
                                                          ref_model.next_aw[a] - writes_a));

  mmu.replay_hold_mask[a] = 0;
  mmu.release_replays();
  wait_idle("reserve_carry", 20000);
  wait_tag_share(TAG_SHARE_RESET);
  scenario_end();
endtask

// ------------------------------------------------------------------ reserve_chain

// Stream A sits at its tag limit behind a first chunk whose replay is held, so
// the free tags are just the reserves of the other streams. Each of them copies
// 48 bytes from source offset 0x070 to destination offset 0xFE0, which is cut
// into P, E and L. E lies in the copy's last source beat at the page end and has
// no read, P's last block is written by E's operation, and that operation
// drains L's beat, so each stream needs three tags at once.
task automatic scenario_reserve_chain();
  int a = 0;
  int others = NUM_STREAMS - 1;
  int chunks = 3 * others;
  int reads = 2 * others;
  int writes = 2 * others;
  int base_a;
  int tag_a0;
  int bound;
  int base[STREAM_SLOTS];
  int held_most[STREAM_SLOTS];
  string held_list = "";
  bit done;
  logic [31:0] v;
  longint start;
  longint took;
  scenario_begin("reserve_chain");
  mmu.latency_lo = 8;
  mmu.latency_hi = 30;
  memory.read_latency_lo = 20;
  memory.read_latency_hi = 80;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 40;
  source.gap_pm = 0;
  wait_tag_share(256);

  // stream A at its limit, its replay held
  base_a = ref_model.chunks[a].size();
  mmu.fault_chunk[chunk_key(a, base_a)] = 1;
  mmu.replay_hold_mask[a] = 1;
  source.push(make_copy(a, 64 * 1024, 0, 0, 0, 0));
  wait_requested(a, base_a, 1000, tag_a0);
  start = cycle;
  while (ref_model.held[a] < STREAM_TAG_LIMIT && cycle - start < 3000) @(posedge clk);

  // A's reads done, so that R carries only the chains
  wait_cycles(400);
  expect_that(ref_model.held[a] == STREAM_TAG_LIMIT,
              $sformatf("stream A holds %0d tags, expected %0d", ref_model.held[a], STREAM_TAG_LIMIT));
  expect_that(ref_model.chunks[a][base_a].faults > 0, "stream A's first chunk did not fault");
  for (int i = base_a + 1; i < base_a + ref_model.held[a]; i++)
    if (ref_model.chunks[a][i].beats_present != ref_model.chunks[a][i].beats)
      expect_that(0, $sformatf("testbench: stream A chunk %0d still waits for its beats", i));

  // one chain on every other stream
  for (int s = 1; s < NUM_STREAMS; s++) begin
    base[s] = ref_model.chunks[s].size();
    held_most[s] = 0;
    source.push(make_copy(s, 48, 'h070, 'hFE0, 0, 0));
  end

  // Bound from the ports: every step at its longest, every queue one item a cycle
  bound = others + 6 + chunks                           // descriptors, work, cuts
        + chunks + mmu.latency_hi + 4 + chunks          // requests, MMU, effect, responses
        + reads + memory.read_latency_hi + reads        // ARs, read, R beats
        + 9 + writes + memory.b_latency_hi              // R to W, W beats, B
        + 2 + 3 * NUM_STREAMS + 3 + 2 * (chunks - 1);   // credit steps, retirement
  start = cycle;
  do begin
    @(posedge clk);
    done = source.pending() == 0;
    for (int s = 1; s < NUM_STREAMS; s++) begin
      if (ref_model.held[s] > held_most[s]) held_most[s] = ref_model.held[s];
      if (!ref_model.stream_idle(s)) done = 0;
    end
  end while (!done && cycle - start < bound);
  took = cycle - start;
  for (int s = 1; s < NUM_STREAMS; s++) held_list = {held_list, $sformatf(" %0d", held_most[s])};
  if (!done) begin
    expect_that(0, $sformatf("streams 1 to %0d did not retire their copies within %0d cycles while stream A waited; they held at most%s tags",
                             NUM_STREAMS - 1, bound, held_list));
    ref_model.report_outstanding();
  end
  else $display("FIGURE reserve_chain_cycles %0d", took);
  $display("reserve_chain: streams 1 to %0d %s in %0d cycles (bound %0d), holding at most%s tags, while stream A held %0d",
           NUM_STREAMS - 1, choose(done, "retired their copies", "did not finish"), took, bound, held_list,
           ref_model.held[a]);

  // stream A still waits
  read_settled(REG_STREAM_FAULT, v);
  expect_that(v[a], $sformatf("STREAM_FAULT reads 0x%0h while stream A waits for its replay", v));
  expect_that(ref_model.retire_ptr[a] == base_a && ref_model.held[a] == STREAM_TAG_LIMIT,
              $sformatf("stream A retired %0d chunks and holds %0d tags before its replay", ref_model.retire_ptr[a] - base_a,
                        ref_model.held[a]));

  // the case itself: three chunks, E without a read, three tags at once
  for (int s = 1; s < NUM_STREAMS; s++) begin
    expect_that(ref_model.chunks[s].size() - base[s] == 3 && ref_model.chunks[s][base[s] + 1].read_beats == 0,
                $sformatf("testbench: stream %0d's copy is not cut into P, E without a read, and L", s));
    if (done)
      expect_that(held_most[s] == 3,
                  $sformatf("stream %0d held at most %0d tags at once, expected 3 for P, E and L", s, held_most[s]));
  end

  mmu.replay_hold_mask[a] = 0;
  mmu.release_replays();
  wait_idle("reserve_chain", 20000);
  wait_tag_share(TAG_SHARE_RESET);
  scenario_end();
endtask

// ------------------------------------------------------------------ slots_exhausted

// Stream A keeps 32 copies open behind its unserviced fault, B still runs
task automatic scenario_slots_exhausted();
  int a = 0;
  int b = 1;
  int base_a;
  int base_b;
  int copies_a;
  int copies_b;
  int tag_a0;
  int desc_low;
  logic [31:0] v;
  longint start;
  scenario_begin("slots_exhausted");
  source.gap_pm = 0;
  mmu.replay_delay_lo = 2;
  mmu.replay_delay_hi = 4;
  base_a = ref_model.chunks[a].size();
  base_b = ref_model.chunks[b].size();
  copies_a = ref_model.copies_done(a);
  copies_b = ref_model.copies_done(b);
  mmu.fault_chunk[chunk_key(a, base_a)] = 1;
  mmu.replay_hold_mask[a] = 1;
  mmu.hold_chunk[chunk_key(b, base_b)] = 1;
  for (int i = 0; i < 32; i++) source.push(make_copy(a, 256, 0, 0, 1, 0));
  source.push(make_copy(b, 256, 0, 0, 1, 0));

  desc_low = 0;
  start = cycle;
  while (source.pending() > 0 && cycle - start < 2000) begin
    @(posedge clk);
    if (desc_ready !== 1'b1) desc_low++;
  end
  expect_that(desc_low == 0, $sformatf("desc_ready low in %0d cycles while 33 copies were taken", desc_low));
  wait_requested(a, base_a, 1000, tag_a0);
  read_settled(REG_SLOTS_FREE, v);
  expect_that(v == NUM_SLOTS - 33, $sformatf("SLOTS_FREE reads %0d while B runs, expected %0d", v, NUM_SLOTS - 33));

  mmu.hold_chunk.delete(chunk_key(b, base_b));
  wait_copies_done(b, copies_b + 1, 3000);
  expect_that(ref_model.copies_done(a) == copies_a, "stream A retired a copy before its replay");
  mmu.replay_hold_mask[a] = 0;
  mmu.release_replays();
  wait_idle("slots_exhausted", 20000);

  // every slot held by A: B waits at the port until A's copies retire
  base_a = ref_model.chunks[a].size();
  copies_a = ref_model.copies_done(a);
  mmu.fault_chunk[chunk_key(a, base_a)] = 1;
  mmu.replay_hold_mask[a] = 1;
  for (int i = 0; i < NUM_SLOTS; i++) source.push(make_copy(a, 256, 0, 0, 1, 0));
  source.push(make_copy(b, 256, 0, 0, 1, 0));
  start = cycle;
  while (ref_model.copies_open < NUM_SLOTS && cycle - start < 3000) @(posedge clk);
  wait_requested(a, base_a, 1000, tag_a0);
  read_settled(REG_SLOTS_FREE, v);
  expect_that(v == 0, $sformatf("SLOTS_FREE reads %0d with 256 copies of A open", v));
  wait_cycles(2);
  expect_that(desc_ready === 1'b0 && desc_valid === 1'b1 && source.pending() == 1,
              $sformatf("with every slot held: desc_ready %b, desc_valid %b, %0d descriptors at the port", desc_ready,
                        desc_valid, source.pending()));
  wait_cycles(200);
  expect_that(source.pending() == 1, "B's descriptor was taken while every slot was held");
  start = cycle;
  mmu.replay_hold_mask[a] = 0;
  mmu.release_replays();
  while (source.pending() > 0 && cycle - start < 10000) @(posedge clk);
  expect_that(source.pending() == 0, "B's descriptor was never taken after A's replay");
  expect_that(ref_model.copies_done(a) > copies_a, "B's descriptor was taken before any copy of A retired");
  wait_idle("slots_exhausted, every slot", 30000);
  scenario_end();
endtask

// ------------------------------------------------------------------ fence_after_write_error

task automatic scenario_fence_after_write_error();
  int s = 0;
  desc_t first;
  desc_t second;
  Copy one;
  Copy two;
  int base_w;
  longint unsigned block;
  block_t old;
  strobe_t strobe;
  Chunk data_chunk;
  Write release_one;
  int lo = memory.b_latency_lo;
  int hi = memory.b_latency_hi;
  scenario_begin("fence_after_write_error");
  memory.b_latency_lo = 120;
  memory.b_latency_hi = 120;

  // one 128-byte chunk, two destination writes; the first answers SLVERR and is not stored
  first = make_copy(s, 128, 0, 0, 1, 0);
  block = longint'(ref_model.pa_of(first.dst_va)) >> 6;
  old = ref_model.image_block(block);
  base_w = ref_model.writes[s].size();
  memory.drop_error_writes = 1;
  memory.b_error_block[block] = 2'd2;
  source.push(first);
  wait_write(s, base_w, 1, 2000);
  strobe = ref_model.writes[s][base_w].strobe;
  ref_model.image_merge(block, old, strobe);

  second = make_copy(s, 128, 0, 0, 1, 1);
  second.src_va = first.dst_va;
  source.push(second);
  wait_idle("fence_after_write_error", 5000);
  memory.drop_error_writes = 0;
  memory.b_latency_lo = lo;
  memory.b_latency_hi = hi;

  one = ref_model.copies[s][ref_model.copies[s].size() - 2];
  two = ref_model.copies[s][ref_model.copies[s].size() - 1];
  release_one = ref_model.writes[s][one.last_write];
  data_chunk = ref_model.chunks[s][one.first_chunk];
  for (int i = two.first_chunk; i <= two.last_chunk; i++) begin
    Chunk c = ref_model.chunks[s][i];
    if (!c.is_release)
      expect_that(c.ar_cycle > release_one.b_cycle,
                  $sformatf("AR of copy 2 (tag %0d) at cycle %0d, before the B of copy 1's release at %0d", c.tag,
                            c.ar_cycle, release_one.b_cycle));
  end
  expect_that(release_status(release_one) == 8'h02,
              $sformatf("copy 1's release status is 0x%02h, expected 0x02", release_status(release_one)));
  expect_that(data_chunk.record_sent && data_chunk.write_error,
              $sformatf("no write error record for copy 1's chunk (tag %0d)", data_chunk.tag));
  if (ref_model.tag_chunk[data_chunk.tag] != data_chunk)
    expect_that(ref_model.tag_chunk[data_chunk.tag].request_cycle > data_chunk.record_cycle,
                $sformatf("tag %0d given out again before copy 1's record", data_chunk.tag));
  expect_that(release_status(ref_model.writes[s][two.last_write]) == 0, "copy 2's release status is not 0");
  expect_that(memory.read_block(longint'(ref_model.pa_of(second.dst_va)) >> 6) == old,
              "copy 2 did not copy the old contents of D's first block");
  scenario_end();
endtask

// ------------------------------------------------------------------ duplicate_replay

task automatic scenario_duplicate_replay();
  int s = 2;
  int base;
  int tag;
  int requests;
  int copies;
  int sent;
  logic [31:0] replays0, drops0, v;
  longint start;
  scenario_begin("duplicate_replay");
  read_settled(REG_COUNT_REPLAYS, replays0);
  read_settled(REG_COUNT_REPLAY_DROPS, drops0);
  base = ref_model.chunks[s].size();
  copies = ref_model.copies_done(s);
  mmu.fault_chunk[chunk_key(s, base)] = 2;
  mmu.replay_hold_mask[s] = 1;
  source.push(make_copy(s, 256, 0, 0, 1, 0));
  wait_requested(s, base, 1000, tag);
  if (tag < 0) begin
    scenario_end();
    return;
  end
  wait_records(tag, mmu.records(tag) + 1, 1000);
  mmu.drop_held_replays();

  requests = mmu.requests(tag);
  sent = mmu.replays_sent_count();
  mmu.send_replay(tag);
  mmu.send_replay(tag);
  start = cycle;
  while (mmu.replays_sent_count() < sent + 2 && cycle - start < 100) @(posedge clk);
  expect_that(mmu.replays_sent_count() == sent + 2 &&
              mmu.replay_cycles[sent + 1] == mmu.replay_cycles[sent] + 1,
              "the two replays did not leave on back-to-back cycles");
  wait_records(tag, mmu.records(tag) + 1, 1000);
  expect_that(mmu.requests(tag) == requests + 1,
              $sformatf("%0d requests for tag %0d after the double replay, expected 1", mmu.requests(tag) - requests,
                        tag));
  read_settled(REG_COUNT_REPLAYS, v);
  expect_that(v == replays0 + 1, $sformatf("COUNT_REPLAYS rose by %0d, expected 1", v - replays0));
  read_settled(REG_COUNT_REPLAY_DROPS, v);
  expect_that(v == drops0 + 1, $sformatf("COUNT_REPLAY_DROPS rose by %0d, expected 1", v - drops0));

  mmu.drop_held_replays();
  mmu.send_replay(tag);
  wait_copies_done(s, copies + 1, 3000);
  read_settled(REG_COUNT_REPLAYS, v);
  expect_that(v == replays0 + 2, $sformatf("COUNT_REPLAYS rose by %0d after the last replay, expected 2", v - replays0));
  mmu.replay_hold_mask[s] = 0;
  wait_idle("duplicate_replay", 3000);
  scenario_end();
endtask

// ------------------------------------------------------------------ replay_before_record

task automatic scenario_replay_before_record();
  int s = 3;
  int base;
  int tag;
  int requests;
  int records;
  int copies;
  logic [31:0] drops0, v;
  scenario_begin("replay_before_record");
  read_settled(REG_COUNT_REPLAY_DROPS, drops0);
  mmu.flt_ready_pm = 0;
  base = ref_model.chunks[s].size();
  copies = ref_model.copies_done(s);
  mmu.fault_chunk[chunk_key(s, base)] = 1;
  mmu.replay_hold_mask[s] = 1;
  source.push(make_copy(s, 256, 0, 0, 1, 0));
  wait_requested(s, base, 1000, tag);
  if (tag < 0) begin
    scenario_end();
    return;
  end
  while (ref_model.tag_state[tag] != TAG_FAULT_UNSENT) @(posedge clk);
  wait_cycles(20);
  requests = mmu.requests(tag);
  records = mmu.records(tag);
  expect_that(mmu_flt_valid === 1'b1, "no record offered on mmu_flt for the faulted chunk");

  mmu.send_replay(tag);
  wait_cycles(100);
  expect_that(mmu.requests(tag) == requests, $sformatf("tag %0d requested again after a replay before its record", tag));
  read_settled(REG_COUNT_REPLAY_DROPS, v);
  expect_that(v == drops0 + 1, $sformatf("COUNT_REPLAY_DROPS rose by %0d, expected 1", v - drops0));

  mmu.flt_ready_pm = 1000;
  wait_records(tag, records + 1, 500);
  wait_cycles(100);
  expect_that(mmu.records(tag) == records + 1,
              $sformatf("%0d records for tag %0d, expected 1", mmu.records(tag) - records, tag));
  mmu.drop_held_replays();
  mmu.send_replay(tag);
  wait_copies_done(s, copies + 1, 3000);
  expect_that(mmu.requests(tag) == requests + 1,
              $sformatf("%0d requests for tag %0d after the replay, expected 1", mmu.requests(tag) - requests, tag));
  mmu.replay_hold_mask[s] = 0;
  wait_idle("replay_before_record", 3000);
  scenario_end();
endtask

// ------------------------------------------------------------------ release_after_replay

task automatic scenario_release_after_replay();
  int s = 4;
  int base;
  int base_w;
  int tag_a1;
  logic [31:0] copies0, v;
  Write release_write;
  int lo = memory.b_latency_lo;
  int hi = memory.b_latency_hi;
  scenario_begin("release_after_replay");
  memory.b_latency_lo = 100;
  memory.b_latency_hi = 100;
  base = ref_model.chunks[s].size();
  base_w = ref_model.writes[s].size();
  mmu.fault_chunk[chunk_key(s, base + 1)] = 1;
  mmu.replay_hold_mask[s] = 1;
  memory.b_hold_mask[s] = 1;
  source.push(make_copy(s, 256, 0, 0, 1, 0));
  wait_requested(s, base + 1, 1000, tag_a1);
  if (tag_a1 < 0) begin
    scenario_end();
    return;
  end
  wait_records(tag_a1, mmu.records(tag_a1) + 1, 1000);
  wait_write(s, base_w + 1, 0, 1000);
  wait_cycles(100);
  expect_that(!ref_model.writes[s][base_w + 2].w_seen && !ref_model.writes[s][base_w + 4].aw_seen,
              $sformatf("stream %0d wrote past A0 with A1 faulted and A0's B held (%0d W beats, release AW %0d)", s,
                        ref_model.next_w[s] - base_w, ref_model.writes[s][base_w + 4].aw_seen));

  memory.b_hold_mask[s] = 0;
  wait_write(s, base_w + 1, 1, 1000);
  read_settled(REG_COUNT_COPIES, copies0);
  mmu.drop_held_replays();
  mmu.send_replay(tag_a1);
  wait_write(s, base_w + 4, 0, 2000);
  release_write = ref_model.writes[s][base_w + 4];
  ring_read(REG_COUNT_COPIES, v);
  expect_that(!release_write.b_seen, "the release's B came back before COUNT_COPIES could be read");
  expect_that(v == copies0, "COUNT_COPIES rose before the release's B");
  for (int i = base_w + 2; i <= base_w + 3; i++) begin
    Write w = ref_model.writes[s][i];
    expect_that(w.w_seen && w.b_seen && w.b_cycle < release_write.aw_cycle && w.b_cycle < release_write.w_cycle,
                $sformatf("A1's write %0d: W at %0d, B at %0d, release AW at %0d and W at %0d", i, w.w_cycle,
                          w.b_cycle, release_write.aw_cycle, release_write.w_cycle));
  end
  wait_idle("release_after_replay", 3000);
  read_settled(REG_COUNT_COPIES, v);
  expect_that(v == copies0 + 1, $sformatf("COUNT_COPIES rose by %0d after the release's B, expected 1", v - copies0));
  mmu.replay_hold_mask[s] = 0;
  memory.b_latency_lo = lo;
  memory.b_latency_hi = hi;
  scenario_end();
endtask

// ------------------------------------------------------------------ stray_response

task automatic scenario_stray_response();
  int s = 5;
  int base;
  int tag;
  int ars = 0;
  int copies;
  logic [31:0] stray0, copies0, v;
  scenario_begin("stray_response");
  read_settled(REG_COUNT_STRAY_RSP, stray0);
  read_settled(REG_COUNT_COPIES, copies0);
  mmu.idle_strays = 1;
  while (mmu.idle_strays > 0) @(posedge clk);
  wait_cycles(4);
  base = ref_model.chunks[s].size();
  copies = ref_model.copies_done(s);
  mmu.duplicate_rsp_pm = 1000;
  source.push(make_copy(s, 128, 0, 0, 0, 0));
  wait_requested(s, base, 1000, tag);
  if (tag >= 0) ars = memory.ars(tag);
  wait_copies_done(s, copies + 1, 2000);
  mmu.duplicate_rsp_pm = 0;
  wait_idle("stray_response", 2000);
  if (tag >= 0)
    expect_that(memory.ars(tag) == ars + 1, $sformatf("%0d ARs for tag %0d, expected 1", memory.ars(tag) - ars, tag));
  read_settled(REG_COUNT_STRAY_RSP, v);
  expect_that(v == stray0 + 2, $sformatf("COUNT_STRAY_RSP rose by %0d, expected 2", v - stray0));
  read_settled(REG_COUNT_COPIES, v);
  expect_that(v == copies0 + 1, $sformatf("COUNT_COPIES rose by %0d, expected 1", v - copies0));
  expect_that(ref_model.chunks[s].size() == base + 1 && ref_model.chunks[s][base].ar_seen,
              "the copy was not read as one chunk");
  scenario_end();
endtask

// ------------------------------------------------------------------ skid_presence

// Four one-beat chunks in bank 1, twice; the second round's beats come back
// back to back in the order A0, A3, A2, A1 once all four ARs are out.
task automatic scenario_skid_presence();
  int s = 2;
  int base;
  int reused = 0;
  int first_tags[$];
  longint last_ar = 0;
  int order[4] = '{0, 3, 2, 1};
  scenario_begin("skid_presence");
  base = ref_model.chunks[s].size();
  for (int i = 0; i < 4; i++) source.push(make_copy(s, 64, 'h40, 0, 0, 0));
  wait_idle("skid_presence, first round", 3000);
  for (int i = 0; i < 4; i++) first_tags.push_back(tag_of(s, base + i));

  base = ref_model.chunks[s].size();
  for (int i = 0; i < 4; i++) memory.r_plan.push_back(chunk_key(s, base + order[i]));
  for (int i = 0; i < 4; i++) source.push(make_copy(s, 64, 'h40, 0, 0, 0));
  wait_idle("skid_presence, second round", 3000);
  expect_that(memory.r_plan.size() == 0, "the planned R beats did not all leave");

  for (int i = 0; i < 4; i++) begin
    Chunk c = chunk_of(s, base + i);
    if (c == null) continue;
    foreach (first_tags[k]) if (first_tags[k] == c.tag) reused++;
    if (c.ar_cycle > last_ar) last_ar = c.ar_cycle;
  end
  for (int i = 0; i < 4; i++) begin
    Chunk c = chunk_of(s, base + order[i]);
    Write w;
    if (c == null) continue;
    w = ref_model.writes[s][c.first_write];
    expect_that(c.beat_cycle[0] == last_ar + 1 + i,
                $sformatf("R beat %0d of the second round (chunk A%0d, tag %0d) at cycle %0d, expected %0d", i,
                          order[i], c.tag, c.beat_cycle[0], last_ar + 1 + i));
    expect_that(c.beat_cycle[0] > c.request_cycle && w.w_cycle > c.beat_cycle[0],
                $sformatf("chunk A%0d (tag %0d): request %0d, R %0d, W %0d", order[i], c.tag, c.request_cycle,
                          c.beat_cycle[0], w.w_cycle));
  end
  $display("skid_presence: %0d of the second round's tags held first-round data", reused);
  scenario_end();
endtask

// ------------------------------------------------------------------ early_return_bypass

task automatic scenario_early_return_bypass();
  int s = 3;
  int base;
  Write w1;
  Write w2;
  scenario_begin("early_return_bypass");
  base = ref_model.chunks[s].size();
  source.push(make_copy(s, 64, 'h40, 0, 0, 0));
  for (int i = 1; i < 4; i++) source.push(make_copy(s, 64, 0, 0, 0, 0));
  memory.r_plan = '{chunk_key(s, base), chunk_key(s, base + 2), -1, -1, -1, chunk_key(s, base + 1),
                    chunk_key(s, base + 3)};
  wait_idle("early_return_bypass", 3000);
  expect_that(memory.r_plan.size() == 0, "the planned R beats did not all leave");
  if (ref_model.chunks[s].size() >= base + 4) begin
    Chunk a0 = ref_model.chunks[s][base];
    Chunk a1 = ref_model.chunks[s][base + 1];
    Chunk a2 = ref_model.chunks[s][base + 2];
    w1 = ref_model.writes[s][a1.first_write];
    w2 = ref_model.writes[s][a2.first_write];
    expect_that(a2.beat_cycle[0] == a0.beat_cycle[0] + 1 && a1.beat_cycle[0] == a2.beat_cycle[0] + 4,
                $sformatf("R beats A0, A2, A1 at cycles %0d, %0d, %0d", a0.beat_cycle[0], a2.beat_cycle[0],
                          a1.beat_cycle[0]));
    expect_that(w2.w_cycle - w1.w_cycle <= 2,
                $sformatf("A2 left on W at cycle %0d, %0d cycles after A1 (R of A1 at %0d)", w2.w_cycle,
                          w2.w_cycle - w1.w_cycle, a1.beat_cycle[0]));
  end
  scenario_end();
endtask

// ------------------------------------------------------------------ skid_fill

// Four streams, each chunk one beat in bank 0 and one in bank 1, returned in
// runs of eight: eight beats in a row to one bank while the drain is busy.
task automatic scenario_skid_fill();
  int streams[4] = '{0, 1, 4, 5};
  int falls = rready_falls;
  scenario_begin("skid_fill");
  memory.r_order = R_RUNS8;
  memory.read_latency_lo = 40;
  memory.read_latency_hi = 48;
  skid_bound_max = 0;
  foreach (streams[i]) source.push(make_copy(streams[i], 16 * 1024, 'h40, 0, 0, 0));
  wait_idle("skid_fill", 15000);
  $display("skid_fill: axi_rready fell %0d times; largest skid bound %0d of %0d entries", rready_falls - falls,
           skid_bound_max, SKID_ENTRIES);
  expect_that(skid_bound_max >= SKID_ENTRIES - 1, $sformatf("no run of returns could fill a skid past %0d beats",
                                                            skid_bound_max));
  scenario_end();
endtask

// ------------------------------------------------------------------ share_after_core_reset

// TAG_SHARE was written before the core resets and the ring stayed up, so the
// ring side must have sent it again: a stream behind a held fault stops at
// exactly that share, not at the core's reset value of 64. HOLD_ON_MISS is
// cleared first, because in Rev B it would stop the stream at one tag.
task automatic scenario_share_after_core_reset(int share);
  int s = 3;
  int base;
  int tag;
  longint start;
  logic [31:0] v;
  logic [31:0] control;
  int fault_pm = mmu.fault_pm;
  int rresp_pm = memory.rresp_error_pm;
  scenario_begin("share_after_core_reset");
  mmu.fault_pm = 0;
  memory.rresp_error_pm = 0;
  ring_read(REG_TAG_SHARE, v);
  expect_that(v == share, $sformatf("TAG_SHARE reads %0d, expected %0d", v, share));
  ring_read(REG_CONTROL, control);
  ring_write(REG_CONTROL, 0);
  ring_read(REG_CONTROL, v);
  wait_cycles(64);
  while (cycle <= ref_model.tag_share_settled) @(posedge clk);
  ref_model.tag_share_check = 1;

  base = ref_model.chunks[s].size();
  mmu.fault_chunk[chunk_key(s, base)] = 1;
  mmu.replay_hold_mask[s] = 1;
  source.push(make_copy(s, 24 * 1024, rand_offset(1), rand_offset(1), 1, 0));
  wait_requested(s, base, 1000, tag);
  start = cycle;
  while (ref_model.held[s] < share && cycle - start < 3000) @(posedge clk);
  wait_cycles(300);
  $display("stream %0d holds %0d tags behind its held fault, TAG_SHARE %0d", s, ref_model.held[s], share);
  expect_that(ref_model.held[s] == share,
              $sformatf("stream %0d holds %0d tags behind a held fault after the core reset, expected TAG_SHARE %0d",
                        s, ref_model.held[s], share));

  mmu.replay_hold_mask[s] = 0;
  mmu.release_replays();
  wait_idle("share_after_core_reset", 10000);
  ref_model.tag_share_check = 0;
  ring_write(REG_CONTROL, control);
  mmu.fault_pm = fault_pm;
  memory.rresp_error_pm = rresp_pm;
  scenario_end();
endtask

// ------------------------------------------------------------------ write_error_ranges

// Completion keeps each stream's failed writes as a short list of chunk ranges.
// Every stream gets eight failed writes, one a round, each its own range; the
// end of the first four ranges is a multiple of 4 and that of the next four
// is 2 more, so each place of the list takes ends that differ in bit 1. After
// every range two data chunks and a release follow without error. The
// scoreboard fails any record of a chunk outside its range and any record
// missing.
task automatic scenario_write_error_ranges();
  int rounds = 8;
  Write failed[STREAM_SLOTS][$];
  scenario_begin("write_error_ranges");
  for (int round = 0; round < rounds; round++) begin
    int copies[STREAM_SLOTS];
    int target = round < rounds / 2 ? 0 : 2;
    longint start;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      copies[s] = ref_model.copies[s].size();
      source.push(make_copy(s, 1024, rand_offset(128), int'(test_rng.below(47)) * 64 + (round % 2) * 32, 1, 0));
    end

    // The range's end is one past its last chunk. The copy stays inside one
    // destination page, so its eight data chunks offer every end. The first
    // write of a copy needs a translation and a read, so its B is chosen in
    // time.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      Copy c;
      Write pick = null;
      start = cycle;
      while (ref_model.copies[s].size() == copies[s] && cycle - start < 2000) @(posedge clk);
      if (ref_model.copies[s].size() == copies[s]) begin
        expect_that(0, $sformatf("stream %0d: the copy of round %0d was not accepted", s, round));
        continue;
      end
      c = ref_model.copies[s][copies[s]];
      for (int wi = c.first_write + 2; wi <= c.last_write && pick == null; wi++) begin
        Write w = ref_model.writes[s][wi];
        if (!w.is_release && w.first_chunk > c.first_chunk && w.last_chunk <= c.last_chunk - 3 &&
            (w.last_chunk + 1) % 4 == target)
          pick = w;
      end
      if (pick == null || pick.b_seen) begin
        expect_that(0, $sformatf("stream %0d: no write of round %0d could be failed", s, round));
        continue;
      end
      memory.b_error_block[longint'(pick.addr) >> 6] = round % 2 == 0 ? 2'd2 : 2'd3;
      failed[s].push_back(pick);
    end
    wait_idle("write_error_ranges", 5000);
  end

  for (int s = 0; s < NUM_STREAMS; s++) begin
    expect_that(failed[s].size() == rounds,
                $sformatf("stream %0d had %0d failed writes, expected %0d", s, failed[s].size(), rounds));
    foreach (failed[s][i]) begin
      Write w = failed[s][i];
      expect_that(w.bresp != 0, $sformatf("%s: the B was not an error", w.name()));
      for (int ci = w.first_chunk; ci <= w.last_chunk; ci++) begin
        Chunk k = ref_model.chunks[s][ci];
        expect_that(k.record_sent && !k.read_error && k.write_error,
                    $sformatf("%s: no write error record for its chunk %0d", w.name(), ci));
      end
      expect_that(release_status(ref_model.writes[s][w.copy.last_write]) == 8'h02,
                  $sformatf("stream %0d, round %0d: release status 0x%02h, expected 0x02", s, i,
                            release_status(ref_model.writes[s][w.copy.last_write])));
    end
  end
  scenario_end();
endtask

// ------------------------------------------------------------------ stray_before_reuse

// A PA page that no copy uses, kept from later copies
function automatic logic [34:0] unused_page();
  for (int attempt = 0; attempt < 100; attempt++) begin
    longint unsigned page = test_rng.next() & ((64'd1 << 35) - 1);
    if (!ref_model.pa_page_used.exists(page)) begin
      ref_model.pa_page_used[page] = 1;
      return 35'(page);
    end
  end
  fail("testbench: no unused PA page");
  return 0;
endfunction

function automatic int lowest_free_tag();
  for (int t = 0; t < NUM_TAGS; t++) if (ref_model.tag_state[t] == TAG_FREE) return t;
  return -1;
endfunction

// Six translated chunks of stream s wait for ARREADY. They fill the read queue,
// and the response queue stops behind them.
task automatic stall_responses(int s);
  int base = ref_model.chunks[s].size();
  longint start = cycle;
  bit all;
  memory.ar_ready_pm = 0;
  source.push(make_copy(s, 768, 0, 0, 0, 0));
  do begin
    @(posedge clk);
    all = ref_model.chunks[s].size() == base + 6;
    for (int i = base; all && i < base + 6; i++) if (!ref_model.chunks[s][i].translated) all = 0;
  end while (!all && cycle - start < 1000);
  expect_that(all, $sformatf("testbench: the six chunks of stream %0d were not translated within 1000 cycles", s));
  wait_cycles(10);
endtask

// A good stray response with a source page that no copy uses. Its destination
// page is the one the tag's next chunk will write, so that a block that takes
// the stray as its answer reads from the wrong page but writes only to its own.
task automatic send_page_stray(int tag, longint unsigned dst_va, output Translation stray);
  logic [46:0] dst_pa = ref_model.pa_of(dst_va);
  longint start = cycle;
  stray = mmu.send_stray(tag, 0, {unused_page(), 12'(test_rng.next())}, {dst_pa[46:12], 12'(test_rng.next())});
  while (stray.accept_cycle < 0 && cycle - start < 200) @(posedge clk);
  expect_that(stray.accept_cycle >= 0, $sformatf("testbench: the stray response for tag %0d was not taken", tag));
endtask

// ARREADY rises while the MMU still holds the answer to the tag's request, and
// the queue drains past the stray. No AR may leave for the tag in that time.
task automatic judge_stray_held(int tag, Chunk c, Translation stray, string state);
  int ars0 = memory.ars(tag);
  string reason;
  logic [46:0] addr;
  wait_cycles(20);
  memory.ar_ready_pm = 1000;
  wait_cycles(200);
  if (memory.ars(tag) == ars0) begin
    $display("stray_before_reuse: no AR for tag %0d (%s) while the MMU held its answer", tag, state);
    return;
  end
  addr = memory.last_ar_addr(tag);
  reason = $sformatf("AR with ARID %0d and ARADDR 0x%0h at cycle %0d, %s, while the MMU still held the answer to the tag's request of cycle %0d for %s; a good stray response accepted at cycle %0d, when the tag was %s, was taken as that answer, and must be dropped (Translation port)",
                     tag, addr, memory.last_ar_cycle(tag),
                     choose(addr[46:12] == stray.src_pa[46:12], "in the stray's page", "in another page"),
                     c.request_cycle, c.name(), stray.accept_cycle, state);
  $display("stray_before_reuse: %s", reason);
  expect_that(0, reason);
endtask

// After the answer, exactly one AR with the chunk's own page and offset
task automatic judge_own_ar(int tag, Chunk c, int ars_before);
  logic [46:0] expect_addr = ref_model.pa_of(c.src_va) & ~47'd63;
  expect_that(memory.ars(tag) == ars_before + 1 && c.ar_seen && c.ar_cycle > c.translate_cycle &&
              memory.last_ar_addr(tag) == expect_addr,
              $sformatf("tag %0d: %0d ARs, the last at cycle %0d with ARADDR 0x%0h; expected one after the MMU's answer (cycle %0d) with 0x%0h",
                        tag, memory.ars(tag) - ars_before, memory.last_ar_cycle(tag), memory.last_ar_addr(tag),
                        c.translate_cycle, expect_addr));
endtask

// Reads held at AR stop the response queue, so a response waits inside the
// block while its tag changes hands. A good stray for a faulted tag whose
// record has left (part 1) and for a free tag (part 2) must both be dropped,
// though the tag is requested again before the stray reaches the head of the
// queue. The faulted tag goes first, because a block that takes the free tag's
// stray also takes the flags of the tag's last owner and can write far
// outside the copy.
task automatic scenario_stray_before_reuse();
  int tag;
  int base;
  int ars0;
  int records;
  int requests;
  longint start;
  desc_t d;
  Chunk c;
  Translation stray;
  logic [31:0] stray0, v;
  scenario_begin("stray_before_reuse");
  read_settled(REG_COUNT_STRAY_RSP, stray0);

  // part 1: a faulted chunk's tag, replayed while the stray waits
  base = ref_model.chunks[2].size();
  mmu.fault_chunk[chunk_key(2, base)] = 1;
  mmu.replay_hold_mask[2] = 1;
  source.push(make_copy(2, 128, 0, 0, 0, 0));
  wait_requested(2, base, 1000, tag);
  if (tag >= 0) begin
    records = mmu.records(tag);
    wait_records(tag, records + 1, 1000);
    mmu.drop_held_replays();
    ars0 = memory.ars(tag);
    c = chunk_of(2, base);
    stall_responses(3);
    send_page_stray(tag, c.dst_va, stray);
    mmu.hold_chunk[chunk_key(2, base)] = 1;
    requests = mmu.requests(tag);
    mmu.send_replay(tag);
    start = cycle;
    while (mmu.requests(tag) == requests && cycle - start < 200) @(posedge clk);
    expect_that(mmu.requests(tag) > requests, $sformatf("testbench: the replay of tag %0d gave no request", tag));
    judge_stray_held(tag, c, stray, "faulted with its record sent");
    mmu.hold_chunk.delete(chunk_key(2, base));
    memory.ar_ready_pm = 1000;
    mmu.replay_hold_mask[2] = 0;
    wait_idle("stray_before_reuse, faulted tag", 3000);
    judge_own_ar(tag, c, ars0);
  end

  // part 2: the lowest free tag goes to stream 1's next chunk
  stall_responses(0);
  tag = lowest_free_tag();
  ars0 = memory.ars(tag);
  d = make_copy(1, 1024, rand_offset(1), rand_offset(1), 0, 0);
  send_page_stray(tag, d.dst_va, stray);
  mmu.hold_mask[1] = 1;
  base = ref_model.chunks[1].size();
  source.push(d);
  start = cycle;
  while (!(ref_model.chunks[1].size() > base && ref_model.next_request[1] == ref_model.chunks[1].size()) &&
         cycle - start < 1000)
    @(posedge clk);
  c = ref_model.tag_chunk[tag];
  if (c == null || c.stream != 1 || c.seq < base || c.request_cycle <= stray.accept_cycle) begin
    expect_that(0, $sformatf("testbench: tag %0d was not given to stream 1's copy after the stray", tag));
    c = null;
  end
  if (c != null) judge_stray_held(tag, c, stray, "free");
  memory.ar_ready_pm = 1000;
  mmu.hold_mask[1] = 0;
  wait_idle("stray_before_reuse, free tag", 3000);
  if (c != null) judge_own_ar(tag, c, ars0);

  read_settled(REG_COUNT_STRAY_RSP, v);
  expect_that(v == stray0 + 2, $sformatf("COUNT_STRAY_RSP rose by %0d, expected 2", v - stray0));
  scenario_end();
endtask

// ------------------------------------------------------------------ write_error_codes

function automatic string bresp_name(logic [1:0] resp);
  case (resp)
    2'd0: return "OKAY";
    2'd1: return "EXOKAY";
    2'd2: return "SLVERR";
    default: return "DECERR";
  endcase
endfunction

// Failed writes of one stream in quick succession: every write that holds a
// single chunk's bytes fails, SLVERR for even chunks and DECERR for odd ones,
// and the writes shared by two chunks return OKAY. Each chunk's record must
// carry its own response, and a chunk without a failed write gets no record.
task automatic scenario_write_error_codes();
  int s = 1;
  int copies;
  int failed = 0;
  int bad = 0;
  longint start;
  Copy c;
  int mmu_lo = mmu.latency_lo;
  int mmu_hi = mmu.latency_hi;
  int read_lo = memory.read_latency_lo;
  int read_hi = memory.read_latency_hi;
  int b_lo = memory.b_latency_lo;
  int b_hi = memory.b_latency_hi;
  scenario_begin("write_error_codes");
  mmu.latency_lo = 1;
  mmu.latency_hi = 10;
  memory.read_latency_lo = 1;
  memory.read_latency_hi = 20;
  memory.b_latency_lo = 1;
  memory.b_latency_hi = 8;

  // translations wait until the failed writes are chosen from the model's chunking
  mmu.hold_mask[s] = 1;
  copies = ref_model.copies[s].size();
  source.push(make_copy(s, 5120, 'he80, 'ha30, 1, 0));
  start = cycle;
  while (ref_model.copies[s].size() == copies && cycle - start < 1000) @(posedge clk);
  mmu.hold_mask[s] = 0;
  if (ref_model.copies[s].size() == copies) begin
    expect_that(0, "testbench: the copy was not accepted");
    scenario_end();
    return;
  end
  c = ref_model.copies[s][copies];
  for (int wi = c.first_write; wi <= c.last_write; wi++) begin
    Write w = ref_model.writes[s][wi];
    if (w.is_release || w.first_chunk != w.last_chunk) continue;
    memory.b_error_block[longint'(w.addr) >> 6] = (w.first_chunk - c.first_chunk) % 2 == 0 ? 2'd2 : 2'd3;
    failed++;
  end
  wait_idle("write_error_codes", 5000);
  mmu.latency_lo = mmu_lo;
  mmu.latency_hi = mmu_hi;
  memory.read_latency_lo = read_lo;
  memory.read_latency_hi = read_hi;
  memory.b_latency_lo = b_lo;
  memory.b_latency_hi = b_hi;

  for (int ci = c.first_chunk; ci <= c.last_chunk; ci++) begin
    Chunk k = ref_model.chunks[s][ci];
    string own = "";
    string reason = "";
    for (int r = 1; r < 4; r++) if (k.write_codes[r]) own = {own, choose(own == "", "", " or "), bresp_name(2'(r))};
    if (k.write_error && !(k.record_kind == 2 && k.record_code == {6'd0, k.write_first_code}))
      reason = $sformatf("chunk %0d of the copy (%s): record of kind %0d with response %0d (%s), but its failed writes answered %s, the first of them %s; the record carries the first failed write's response (Fault record port)",
                         ci - c.first_chunk, k.name(), k.record_kind, k.record_code, bresp_name(k.record_code[1:0]),
                         own, bresp_name(k.write_first_code));
    else if (!k.write_error && k.record_kind >= 0)
      reason = $sformatf("chunk %0d of the copy (%s): record of kind %0d with response %0d, though every write with its bytes returned OKAY; only a write that fails marks a chunk (Fault record port)",
                         ci - c.first_chunk, k.name(), k.record_kind, k.record_code);
    if (reason != "") begin
      bad++;
      if (bad <= 8) $display("write_error_codes: %s", reason);
      expect_that(0, reason);
    end
  end
  expect_that(release_status(ref_model.writes[s][c.last_write]) == 8'h02,
              $sformatf("release status 0x%02h, expected 0x02", release_status(ref_model.writes[s][c.last_write])));
  $display("write_error_codes: %0d of %0d writes failed over %0d chunks, %0d chunks with a wrong record or none due",
           failed, c.last_write - c.first_write + 1, c.last_chunk - c.first_chunk + 1, bad);
  scenario_end();
endtask

// ------------------------------------------------------------------ fence_records_held

// The interface gives no bound from the last B of earlier copies to a fenced
// copy's first request, so the phase allows a generous one.
localparam int FENCE_START_CYCLES = 200;

// mmu_flt_ready stays low, so the error records of stream 5's earlier copies
// keep their tags. A fenced copy waits for those copies to retire, not for
// their records, so its first request must follow the B of the last release.
task automatic scenario_fence_records_held();
  int s = 5;
  int done0;
  int index;
  int held;
  desc_t d;
  Copy a;
  Copy b;
  Chunk first_b;
  Write release_a;
  longint start;
  logic [31:0] copies0, v;
  scenario_begin("fence_records_held");
  read_settled(REG_COUNT_COPIES, copies0);
  mmu.flt_ready_pm = 0;

  // two copies whose first write fails retire with their records waiting
  done0 = ref_model.copies_done(s);
  for (int i = 0; i < 2; i++) begin
    d = make_copy(s, 256, rand_offset(64), 0, 1, 0);
    memory.b_error_block[longint'(ref_model.pa_of(d.dst_va)) >> 6] = 2'd2;
    source.push(d);
  end
  wait_copies_done(s, done0 + 2, 3000);

  // A's read of 31 bytes returns SLVERR; B is fenced behind A
  index = ref_model.copies[s].size();
  memory.r_error_chunk[chunk_key(s, ref_model.chunks[s].size())] = 2'd2;
  // A stays inside one destination page, so that its first chunk reads every byte
  source.push(make_copy(s, 31, rand_offset(1), rand_offset(1) % (4096 - 31), 1, 0));
  source.push(make_copy(s, 512, rand_offset(1), rand_offset(1), 1, 1));
  start = cycle;
  while (ref_model.copies[s].size() < index + 2 && cycle - start < 1000) @(posedge clk);
  if (ref_model.copies[s].size() < index + 2) begin
    expect_that(0, "testbench: copies A and B were not accepted");
    mmu.flt_ready_pm = 1000;
    scenario_end();
    return;
  end
  a = ref_model.copies[s][index];
  b = ref_model.copies[s][index + 1];
  release_a = ref_model.writes[s][a.last_write];
  first_b = ref_model.chunks[s][b.first_chunk];
  while (!release_a.b_seen && cycle - start < 3000) @(posedge clk);
  expect_that(release_a.b_seen, "testbench: no B for copy A's release write");
  while (release_a.b_seen && first_b.request_cycle < 0 && cycle - release_a.b_cycle <= FENCE_START_CYCLES)
    @(posedge clk);

  held = 0;
  for (int i = 0; i < ref_model.chunks[s].size(); i++)
    if (ref_model.chunks[s][i].record_due && !ref_model.chunks[s][i].record_sent) held++;
  if (release_a.b_seen)
    expect_that(first_b.request_cycle >= 0 && first_b.request_cycle - release_a.b_cycle <= FENCE_START_CYCLES,
                $sformatf("fenced copy B (copy %0d, stream %0d) had no translation request within %0d cycles of the B of copy A's release write (copy %0d, cycle %0d), with %0d error records of retired copies waiting on mmu_flt_ready held low; a fenced copy waits for retirement, not for records (Operation and ordering)",
                          b.id, s, FENCE_START_CYCLES, a.id, release_a.b_cycle, held));
  read_settled(REG_COUNT_COPIES, v);
  expect_that(v == copies0 + 3, $sformatf("COUNT_COPIES rose by %0d before the records left, expected 3", v - copies0));

  mmu.flt_ready_pm = 1000;
  wait_idle("fence_records_held", 5000);
  $display("fence_records_held: %0d records waited; B's first request %0d cycles after the B of A's release",
           held, first_b.request_cycle - release_a.b_cycle);
  expect_that(a.read_error && release_status(release_a) == 8'h01,
              $sformatf("copy A's release status 0x%02h, expected 0x01", release_status(release_a)));
  expect_that(release_status(ref_model.writes[s][b.last_write]) == 0, "copy B's release status is not 0");
  scenario_end();
endtask

// ------------------------------------------------------------------ page_split_latency

localparam int PAGE_SPLIT_ROUNDS = 8;

// Verdict of the model's latency rule on one chunk, for the phase logs
function automatic string latency_verdict(Chunk c);
  Write w = ref_model.writes[c.stream][ref_model.last_beat_write(c)];
  string timing = $sformatf("W of VA 0x%0h at cycle %0d", w.dst_va, w.w_cycle);
  if (c.latency_note != "")
    return $sformatf("%s, %0d cycles after its last R beat, not judged: %s", timing, w.w_cycle - c.r_done_cycle,
                     c.latency_note);
  if (c.latency_start != c.r_done_cycle)
    return $sformatf("%s, %0d cycles after the next chunk's translation response can take effect (cycle %0d)", timing,
                     c.w_latency, c.latency_start);
  if (c.w_extra > 0)
    return $sformatf("%s, %0d cycles after its last R beat, %0d later source beat already present", timing,
                     c.w_latency, c.w_extra);
  return $sformatf("%s, %0d cycles after its last R beat", timing, c.w_latency);
endfunction

// The destination page ends 98 bytes into the copy, inside its second source
// beat (bank 1), so chunk A holds bytes 0 to 97, B 98 to 127 and C the rest.
// A reads that beat and B, wholly inside it, has no read. The page's last
// block is timed from A's read of the beat. R beats: A's two back to back and
// C's two 9 cycles later, where B's read used to come 5 cycles after A's and
// C's 4 after it. C is then not at the head. In rounds 2 and 3 C's beats come
// 6 cycles later still, and C's first write with bytes of its last beat is
// judged. In rounds 4 and 5 the page ends 32 bytes into a 200-byte copy,
// inside a bank 0 beat that A reads, so B reads only its second beat, 5 cycles
// after A's. Rounds 6 and 7 repeat rounds 2 and 3 with B's translation
// response held until 6 cycles after A's read of the shared beat, so the
// page's last block counts from the last cycle in which that response can take
// effect. On this idle block the drain alternates the banks, but earlier
// traffic may have shifted which bank falls on even edges, so each pair of
// rounds starts on edges of either parity to meet both.
task automatic scenario_page_split_latency();
  int s = 1;
  int lo = mmu.latency_lo;
  int hi = mmu.latency_hi;
  Copy rounds[$];
  scenario_begin("page_split_latency");
  mmu.latency_lo = 1;
  mmu.latency_hi = 1;
  for (int round = 0; round < PAGE_SPLIT_ROUNDS; round++) begin
    int base = ref_model.chunks[s].size();
    int index = ref_model.copies[s].size();
    bit bank0 = round == 4 || round == 5;
    bit late_response = round >= 6;
    int gap = round < 2 ? 4 : 10;
    bit beats_ok;
    Copy c;
    Chunk k[3];
    Write page_end;
    if (bank0) begin
      memory.r_plan = '{chunk_key(s, base), -1, -1, -1, -1};
      memory.r_plan.push_back(chunk_key(s, base + 1));
      repeat (8) memory.r_plan.push_back(-1);
    end else begin
      memory.r_plan = '{chunk_key(s, base), chunk_key(s, base), -1, -1, -1, -1, -1};
      repeat (gap - 1) memory.r_plan.push_back(-1);
    end
    memory.r_plan.push_back(chunk_key(s, base + 2));
    memory.r_plan.push_back(chunk_key(s, base + 2));
    memory.r_plan_parity = round % 2;
    if (late_response) mmu.hold_chunk[chunk_key(s, base + 1)] = 1;
    if (bank0) source.push(make_copy(s, 200, 0, 'hfe0, 0, 0));
    else source.push(make_copy(s, 253, 0, 'hf9e, 0, 0));
    if (late_response) begin
      longint start = cycle;
      while ((ref_model.chunks[s].size() <= base || ref_model.chunks[s][base].beat_cycle[1] < 0) && cycle - start < 3000)
        @(posedge clk);
      wait_cycles(6);
      mmu.hold_chunk.delete(chunk_key(s, base + 1));
    end
    wait_idle("page_split_latency", 3000);
    expect_that(memory.r_plan.size() == 0, "testbench: the planned R beats did not all leave");
    if (ref_model.copies[s].size() <= index) break;
    c = ref_model.copies[s][index];
    if (c.last_chunk - c.first_chunk != 2) begin
      expect_that(0, $sformatf("testbench: the copy was cut into %0d chunks, expected 3", c.last_chunk - c.first_chunk + 1));
      break;
    end
    for (int i = 0; i < 3; i++) k[i] = ref_model.chunks[s][c.first_chunk + i];
    page_end = ref_model.writes[s][k[0].last_write];
    if (bank0)
      beats_ok = k[0].beats == 1 && k[1].beat_cycle[0] == k[0].beat_cycle[0] &&
                 k[1].beat_cycle[1] == k[0].beat_cycle[0] + 5 && k[2].beat_cycle[0] == k[1].beat_cycle[1] + 9;
    else
      beats_ok = k[0].beat_cycle[1] == k[0].beat_cycle[0] + 1 && k[1].beats == 1 &&
                 k[1].beat_cycle[0] == k[0].beat_cycle[1] && k[2].beat_cycle[0] == k[0].beat_cycle[1] + 5 + gap;
    expect_that(beats_ok && k[2].beat_cycle[1] == k[2].beat_cycle[0] + 1,
                $sformatf("testbench: round %0d, R beats at cycles %0d %0d, %0d %0d, %0d %0d", round,
                          k[0].beat_cycle[0], k[0].beat_cycle[1], k[1].beat_cycle[0], k[1].beat_cycle[1],
                          k[2].beat_cycle[0], k[2].beat_cycle[1]));
    $display("page_split_latency round %0d: R beats %0d %0d, %0d %0d, %0d %0d; B's translation response at cycle %0d; page's last block at cycle %0d; A: %s; C: %s",
             round, k[0].beat_cycle[0], k[0].beat_cycle[1], k[1].beat_cycle[0], k[1].beat_cycle[1], k[2].beat_cycle[0],
             k[2].beat_cycle[1], k[1].translate_cycle, page_end.w_cycle, latency_verdict(k[0]), latency_verdict(k[2]));
    rounds.push_back(c);
  end
  mmu.latency_lo = lo;
  mmu.latency_hi = hi;

  // A's last beat ends the page. C is bounded only at the head.
  foreach (rounds[r]) begin
    Chunk a = ref_model.chunks[s][rounds[r].first_chunk];
    Chunk c = ref_model.chunks[s][rounds[r].first_chunk + 2];
    Write page_end = ref_model.writes[s][a.last_write];
    Write c_write = ref_model.writes[s][ref_model.last_beat_write(c)];
    expect_that(ref_model.last_beat_write(a) == a.last_write && a.latency_note == "",
                $sformatf("testbench: round %0d, chunk A is %s", r, latency_verdict(a)));
    if (r >= 6)
      expect_that(a.latency_start > a.r_done_cycle,
                  $sformatf("testbench: round %0d, B's translation response (cycle %0d) can take effect by cycle %0d, not after A's read of the shared beat at cycle %0d",
                            r, ref_model.chunks[s][rounds[r].first_chunk + 1].translate_cycle, a.latency_start,
                            a.r_done_cycle));
    if (a.latency_note == "")
      expect_that(a.w_latency <= 9,
                  $sformatf("round %0d: W of the destination page's last block (VA 0x%0h) at cycle %0d, %0d cycles after %s; at most 9 with no back-pressure (Rates and latencies)",
                            r, page_end.dst_va, page_end.w_cycle, a.w_latency,
                            a.latency_start > a.r_done_cycle ? $sformatf("cycle %0d, the last in which B's translation response can take effect", a.latency_start)
                                                             : "A's read of the split source beat"));
    if (r == 2 || r == 3)
      expect_that(c.latency_note == "", $sformatf("testbench: round %0d, chunk C is %s", r, latency_verdict(c)));
    if (c.latency_note == "")
      expect_that(c.w_latency <= 9,
                  $sformatf("round %0d: W of the write to VA 0x%0h (C's first with bytes of its last beat) at cycle %0d, %0d cycles after the R beat at cycle %0d that completed C, at the head of its stream; at most 9 with no back-pressure (Rates and latencies)",
                            r, c_write.dst_va, c_write.w_cycle, c.w_latency, c.r_done_cycle));
  end
  expect_that(rounds.size() == PAGE_SPLIT_ROUNDS, $sformatf("testbench: %0d of the %0d rounds ran", rounds.size(), PAGE_SPLIT_ROUNDS));
  scenario_end();
endtask

// ------------------------------------------------------------------ shared_block_latency

// A 144-byte copy from source offset 0x070 to a block-aligned destination: chunk A
// holds the last 16 bytes of a bank 1 beat and B the next 128-byte source block. The
// first destination block holds A's bytes and 48 of B's first beat, so the write with
// A's last beat also needs a later source beat. In rounds 0 and 1, B's two beats come
// first and A's 3 cycles later, so A is judged with one cycle more. In rounds 2 and 3,
// A's beat comes first and B's 2 cycles later, so A's write has no bound and B, at the
// head once A's data is 3 cycles old, is judged at its own first write with bytes of
// its last beat.
task automatic scenario_shared_block_latency();
  int s = 1;
  int lo = mmu.latency_lo;
  int hi = mmu.latency_hi;
  Copy rounds[$];
  scenario_begin("shared_block_latency");
  mmu.latency_lo = 1;
  mmu.latency_hi = 1;
  for (int round = 0; round < 4; round++) begin
    int base = ref_model.chunks[s].size();
    int index = ref_model.copies[s].size();
    Copy c;
    Chunk k[2];
    if (round < 2)
      memory.r_plan = '{chunk_key(s, base + 1), chunk_key(s, base + 1), -1, -1, chunk_key(s, base)};
    else
      memory.r_plan = '{chunk_key(s, base), -1, chunk_key(s, base + 1), chunk_key(s, base + 1)};
    memory.r_plan_parity = round % 2;
    source.push(make_copy(s, 144, 'h70, 0, 0, 0));
    wait_idle("shared_block_latency", 3000);
    expect_that(memory.r_plan.size() == 0, "testbench: the planned R beats did not all leave");
    if (ref_model.copies[s].size() <= index) break;
    c = ref_model.copies[s][index];
    if (c.last_chunk - c.first_chunk != 1) begin
      expect_that(0, $sformatf("testbench: the copy was cut into %0d chunks, expected 2", c.last_chunk - c.first_chunk + 1));
      break;
    end
    for (int i = 0; i < 2; i++) k[i] = ref_model.chunks[s][c.first_chunk + i];
    $display("shared_block_latency round %0d: R beats A %0d, B %0d %0d; A: %s; B: %s", round, k[0].beat_cycle[0],
             k[1].beat_cycle[0], k[1].beat_cycle[1], latency_verdict(k[0]), latency_verdict(k[1]));
    rounds.push_back(c);
  end
  mmu.latency_lo = lo;
  mmu.latency_hi = hi;

  foreach (rounds[r]) begin
    Chunk a = ref_model.chunks[s][rounds[r].first_chunk];
    Chunk b = ref_model.chunks[s][rounds[r].first_chunk + 1];
    Chunk judged = r < 2 ? a : b;
    Write w = ref_model.writes[s][ref_model.last_beat_write(judged)];
    int extra = r < 2 ? 1 : 0;
    expect_that(judged.latency_note == "" && judged.w_extra == extra,
                $sformatf("testbench: round %0d, chunk %s is %s, expected to be judged with %0d later beat", r,
                          choose(r < 2, "A", "B"), latency_verdict(judged), extra));
    if (r >= 2)
      expect_that(a.latency_note != "" && a.r_done_cycle < b.beat_cycle[0],
                  $sformatf("testbench: round %0d, chunk A is %s, with B's first beat after A's", r, latency_verdict(a)));
    if (judged.latency_note == "")
      expect_that(judged.w_latency <= 9 + extra,
                  $sformatf("round %0d: W of the write to VA 0x%0h at cycle %0d, %0d cycles after the R beat at cycle %0d that completed %s at the head of its stream; at most %0d with %0d later source beat already present (Rates and latencies)",
                            r, w.dst_va, w.w_cycle, judged.w_latency, judged.r_done_cycle, choose(r < 2, "A", "B"),
                            9 + extra, extra));
  end
  expect_that(rounds.size() == 4, "testbench: the four rounds did not all run");
  scenario_end();
endtask
