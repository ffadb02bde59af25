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

// ------------------------------------------------------------------ reserve_carry

// Stream A fills every tag it may take behind an unanswered first chunk, which
// then faults. Stream B's first two chunks share a destination block, so B needs
// both tags of its reserve at once.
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
    expect_that(c.translated && (c.is_release || c.beats_seen == c.beats),
                $sformatf("stream B chunk %0d: translated %0d, %0d of %0d beats read", i, c.translated,
                          c.beats_seen, c.beats));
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
