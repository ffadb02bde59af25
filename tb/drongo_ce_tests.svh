// Runs of the testbench, selected by +test=NAME

// Both resets are held long enough to act from any start state
task automatic start_up();
  logic [31:0] id;
  #60.3;
  ring_rst_n = 1;
  #10.61;
  rst_n = 1;
  wait (core_up);
  @(posedge clk);

  // Every run stops at once on a design of another size, since every later check
  // would fail for that reason alone.
  while (ring.in_reset_phase) @(posedge ring_clk);
  ring_read(REG_ID, id);
  if (id[7:0] != 8'(NUM_STREAMS)) finish_run();
endtask

// rst_n falls between edges; the models drop their valids with it
task automatic core_reset_pulse(int hold_cycles);
  int gap;
  @(posedge clk);
  #(0.37 * period_ns);
  rst_n = 0;
  #(0.1 * period_ns);
  check_quiet_outputs("just after the fall of rst_n");
  repeat (hold_cycles) @(posedge clk);
  #(0.61 * period_ns);
  if (source.pending() == 0) source.push(make_copy(1, 256, rand_offset(1), rand_offset(1), 1, 0));
  gap = source.gap_pm;
  source.gap_pm = 0;
  expect_desc_at_exit = 1;
  rst_n = 1;
  wait (core_up);
  expect_desc_at_exit = 0;
  source.gap_pm = gap;
endtask

task automatic ring_reset_pulse(int hold_ring_cycles);
  @(posedge ring_clk);
  #1.9;
  ring_rst_n = 0;
  repeat (hold_ring_cycles) @(posedge ring_clk);
  #2.2;
  ring_rst_n = 1;
  wait_ring(6);
endtask

task automatic clear_window();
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
endtask

// The steady window opens once every stream in the mask has issued min_writes AWs
// since the call, and closes when the last descriptor has been accepted.
task automatic measure_window(logic [15:0] streams, int min_writes, ref bit generator_done);
  int base[STREAM_SLOTS];
  bit all;
  for (int s = 0; s < NUM_STREAMS; s++) base[s] = ref_model.next_aw[s];
  clear_window();
  do begin
    @(posedge clk);
    all = 1;
    for (int s = 0; s < NUM_STREAMS; s++)
      if (streams[s] && ref_model.next_aw[s] - base[s] < min_writes) all = 0;
  end while (!all && !generator_done);
  measuring = all;
  while (!(generator_done && source.pending() == 0)) @(posedge clk);
  measuring = 0;
endtask

task automatic window_report(string what);
  $display("%s window: %0d cycles, %0d R beats, %0d W beats; R stalled %0d, R idle %0d, W idle %0d cycles; mean %0.1f tags held, %0.1f reads outstanding",
           what, window_cycles, window_r, window_w, window_r_stall, window_r_idle, window_w_idle,
           real'(window_tags) / real'(window_cycles), real'(window_reads) / real'(window_cycles));
  $display("%s window: W idle in %0d cycles while some stream's next write had had its data for 10 cycles or more; longest W gap %0d cycles, ending at cycle %0d",
           what, window_w_idle_waiting, window_w_gap_max, window_w_gap_end);
endtask

function automatic string percent(longint part, longint whole);
  if (whole == 0) return "0.0";
  return $sformatf("%0.2f", 100.0 * real'(part) / real'(whole));
endfunction

// ------------------------------------------------------------------ workload

// copies of one length range on the given streams until told to stop
task automatic keep_copies(logic [15:0] streams, int len_lo, int len_hi, int align, int release_pm, int outstanding,
                           ref bit stop);
  int per_stream[STREAM_SLOTS];
  for (int s = 0; s < NUM_STREAMS; s++) per_stream[s] = ref_model.copies_done(s);
  while (!stop) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!streams[s] || per_stream[s] - ref_model.copies_done(s) >= outstanding) continue;
      source.push(make_copy(s, test_rng.range(len_lo / align, len_hi / align) * align, rand_offset(align),
                            rand_offset(align), test_rng.chance(release_pm), 0));
      per_stream[s]++;
    end
    @(posedge clk);
  end
endtask

localparam int RATE_WARM_CYCLES = 3000;
localparam int RATE_WINDOW_CYCLES = 20000;
localparam int RATE_WREADY_LOW_CYCLES = 1166;
localparam int RATE_WREADY_SETTLE_CYCLES = 2000;
localparam int RATE_DRAIN_CYCLES = 20000;

localparam int WORKLOAD_WARM_CYCLES = 3000;
localparam int WORKLOAD_WINDOW_CYCLES = 20000;

// Full rate under the interface's conditions, with the R beats of different IDs
// interleaved at random: each cycle the memory sends a beat of a burst picked at
// random among those with a beat ready.
task automatic test_workload();
  bit stop = 0;
  real read_pct;
  real write_pct;
  watchdog_cycles = 80000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 20;
  memory.read_latency_hi = 240;
  memory.second_beat_lo = 0;
  memory.second_beat_hi = 10;
  memory.b_latency_lo = 10;
  memory.b_latency_hi = 90;
  memory.b_oldest_first = 1;
  mmu.latency_lo = 8;
  mmu.latency_hi = 60;
  mmu.answer_by = RATE_MMU_CYCLES - 4;
  start_up();
  fork
    keep_copies(ALL_STREAMS, 4096, 16384, 64, 300, 3, stop);
    begin
      wait_cycles(WORKLOAD_WARM_CYCLES);
      clear_window();
      measuring = 1;
      wait_cycles(WORKLOAD_WINDOW_CYCLES);
      measuring = 0;
      stop = 1;
    end
  join
  $display("FIGURE read_beats_pct %s", percent(window_r, window_cycles));
  $display("FIGURE write_beats_pct %s", percent(window_w, window_cycles));
  window_report("steady");
  $display("longest returns: translation %0d, read %0d, write response %0d cycles", mmu.response_max,
           memory.read_return_max, memory.write_return_max);

  // The figures are judged only if the MMU and the write responses kept to their bounds
  if (mmu.response_max > RATE_MMU_CYCLES || memory.write_return_max > RATE_WRITE_CYCLES)
    fail($sformatf("testbench: translations took up to %0d cycles and write responses up to %0d, beyond %0d and %0d",
                   mmu.response_max, memory.write_return_max, RATE_MMU_CYCLES, RATE_WRITE_CYCLES));
  read_pct = 100.0 * real'(window_r) / real'(window_cycles);
  write_pct = 100.0 * real'(window_w) / real'(window_cycles);
  if (read_pct < 98.0 || write_pct < 98.0)
    fail($sformatf("workload: R beats in %s%% and W beats in %s%% of the window's %0d cycles, below the full rate of 98%% with R beats of different IDs interleaved at random (Rates and latencies)",
                   percent(window_r, window_cycles), percent(window_w, window_cycles), window_cycles));
  wait_idle("workload", RATE_DRAIN_CYCLES);
  four_window();
  final_checks("workload", RATE_DRAIN_CYCLES);
endtask

// ------------------------------------------------------------------ full rate

// The traffic of workload: translations 8 to 60 cycles in random order, reads
// ready 20 to 240 cycles after AR, B oldest first 10 to 90 cycles after W
task automatic rate_traffic(r_order_e order);
  memory.r_order = order;
  memory.read_latency_lo = 20;
  memory.read_latency_hi = 240;
  memory.second_beat_lo = 0;
  memory.second_beat_hi = 10;
  memory.b_latency_lo = 10;
  memory.b_latency_hi = 90;
  memory.b_oldest_first = 1;
  mmu.latency_lo = 8;
  mmu.latency_hi = 60;
  mmu.answer_by = RATE_MMU_CYCLES - 4;
endtask

// count streams drawn at random, as a mask
function automatic logic [15:0] pick_streams(int count);
  logic [15:0] mask = 0;
  while ($countones(mask) < count) mask[test_rng.below(NUM_STREAMS)] = 1'b1;
  return mask;
endfunction

// Three copies outstanding on each stream of the mask, 30% with a release. An
// offset below 0 is drawn at random in steps of align; any other is kept modulo
// 128 and placed at a random 128-byte block of the page.
task automatic keep_rate_copies(logic [15:0] streams, int len_lo, int len_hi, int align, int src_mod, int dst_mod,
                                ref bit stop);
  int per_stream[STREAM_SLOTS];
  for (int s = 0; s < NUM_STREAMS; s++) per_stream[s] = ref_model.copies_done(s);
  while (!stop) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      int length;
      int src_offset;
      int dst_offset;
      if (!streams[s] || per_stream[s] - ref_model.copies_done(s) >= 3) continue;
      length = test_rng.range(len_lo / align, len_hi / align) * align;
      src_offset = src_mod < 0 ? rand_offset(align) : rand_offset(128) + src_mod;
      dst_offset = dst_mod < 0 ? rand_offset(align) : rand_offset(128) + dst_mod;
      source.push(make_copy(s, length, src_offset, dst_offset, test_rng.chance(300), 0));
      per_stream[s]++;
    end
    @(posedge clk);
  end
endtask

// One steady window: figures, the bounds of the traffic, and the 98% judgement
task automatic rate_window(string name, string what, bit extra_figures);
  real read_pct;
  real write_pct;
  clear_window();
  measuring = 1;
  wait_cycles(RATE_WINDOW_CYCLES);
  measuring = 0;
  $display("FIGURE %s_read_beats_pct %s", name, percent(window_r, window_cycles));
  $display("FIGURE %s_write_beats_pct %s", name, percent(window_w, window_cycles));
  if (extra_figures) begin
    $display("FIGURE %s_rvalid_low_cycles %0d", name, window_r_idle);
    $display("FIGURE %s_rready_low_cycles %0d", name, window_r_stall);
    $display("FIGURE %s_tags_mean %0.1f", name, real'(window_tags) / real'(window_cycles));
  end
  window_report(name);
  $display("%s longest returns: translation %0d, read %0d, write response %0d cycles", name, mmu.response_max,
           memory.read_return_max, memory.write_return_max);

  // The figures are judged only if the MMU and the write responses kept to their bounds
  if (mmu.response_max > RATE_MMU_CYCLES || memory.write_return_max > RATE_WRITE_CYCLES)
    fail($sformatf("testbench: %s: translations took up to %0d cycles and write responses up to %0d, beyond %0d and %0d",
                   name, mmu.response_max, memory.write_return_max, RATE_MMU_CYCLES, RATE_WRITE_CYCLES));
  read_pct = 100.0 * real'(window_r) / real'(window_cycles);
  write_pct = 100.0 * real'(window_w) / real'(window_cycles);
  if (read_pct < 98.0 || write_pct < 98.0)
    fail($sformatf("%s: R beats in %s%% and W beats in %s%% of the window's %0d cycles, below the full rate of 98%% with %s (Rates and latencies); axi_rvalid low in %0d cycles, axi_rready low with a beat offered in %0d, mean %0.1f tags held",
                   name, percent(window_r, window_cycles), percent(window_w, window_cycles), window_cycles, what,
                   window_r_idle, window_r_stall, real'(window_tags) / real'(window_cycles)));
  mmu.response_max = 0;
  memory.clear_returns();
endtask

function automatic string stream_list(logic [15:0] mask);
  string text = "";
  for (int s = 0; s < NUM_STREAMS; s++) if (mask[s]) text = {text, text == "" ? "" : " ", $sformatf("%0d", s)};
  return text;
endfunction

// Four streams active and the others idle, aligned copies, R interleaved at
// random. Idle streams keep no reserve, so the four may use every tag.
task automatic four_window();
  bit stop = 0;
  logic [15:0] streams;
  rate_traffic(R_RANDOM);

  // The first R beat comes up to 246 cycles after AR and the second up to 10
  // later, inside the 256 cycles of Rates and latencies. B comes up to 118
  // cycles after W, and the window fails as a testbench fault if a wait for
  // the B channel took it past 128.
  memory.read_latency_hi = RATE_READ_CYCLES - 10;
  memory.b_latency_hi = RATE_WRITE_CYCLES - 10;
  streams = pick_streams(4);
  $display("four: streams %s of %0d", stream_list(streams), NUM_STREAMS);
  mmu.response_max = 0;
  memory.clear_returns();
  fork
    keep_rate_copies(streams, 4096, 16384, 64, -1, -1, stop);
    begin
      wait_cycles(RATE_WARM_CYCLES);
      rate_window("four", $sformatf("four streams active (%s), R interleaved at random, and reads and write responses up to their bounds",
                                    stream_list(streams)), 1);
      stop = 1;
    end
  join
endtask

// Copies whose destination pages end inside source beats, so that a beat is shared
// by two chunks on every page. Every phase starts from an idle block.
task automatic split_windows();
  bit stop;
  logic [15:0] streams;
  rate_traffic(R_RANDOM);
  memory.ar_ready_pm = 1000;
  memory.aw_ready_pm = 1000;
  memory.w_ready_pm = 1000;
  mmu.oldest_first = 0;
  source.gap_pm = 0;

  // six streams at random byte offsets, then after a stall of W
  streams = pick_streams(6);
  $display("split: six streams %s of %0d", stream_list(streams), NUM_STREAMS);
  stop = 0;
  mmu.response_max = 0;
  memory.clear_returns();
  fork
    keep_rate_copies(streams, 4096, 16384, 1, -1, -1, stop);
    begin
      wait_cycles(RATE_WARM_CYCLES);
      rate_window("split_six", "six streams at random byte offsets and R interleaved at random", 0);
      memory.w_ready_pm = 0;
      wait_cycles(RATE_WREADY_LOW_CYCLES);
      memory.w_ready_pm = 1000;
      wait_cycles(RATE_WREADY_SETTLE_CYCLES);
      rate_window("split_wready", $sformatf("six streams at random byte offsets and R interleaved at random, %0d cycles after axi_wready rose from %0d cycles low",
                                            RATE_WREADY_SETTLE_CYCLES, RATE_WREADY_LOW_CYCLES), 0);
      stop = 1;
    end
  join
  wait_idle("split, six streams", RATE_DRAIN_CYCLES);

  // four streams at random byte offsets
  streams = pick_streams(4);
  $display("split: four streams %s of %0d", stream_list(streams), NUM_STREAMS);
  stop = 0;
  fork
    keep_rate_copies(streams, 4096, 16384, 1, -1, -1, stop);
    begin
      wait_cycles(RATE_WARM_CYCLES);
      rate_window("split_four", "four streams at random byte offsets and R interleaved at random", 0);
      stop = 1;
    end
  join
  wait_idle("split, four streams", RATE_DRAIN_CYCLES);

  // 4 KiB copies from source offset 20 to destination offset 120, modulo 128,
  // returned oldest first and then interleaved at random
  streams = pick_streams(6);
  $display("split: fixed offsets on streams %s of %0d", stream_list(streams), NUM_STREAMS);
  stop = 0;
  memory.r_order = R_OLDEST;
  fork
    keep_rate_copies(streams, 4096, 4096, 1, 20, 120, stop);
    begin
      wait_cycles(RATE_WARM_CYCLES);
      rate_window("split_fixed_oldest", "4 KiB copies from source offset 20 to destination offset 120 and R oldest first", 0);
      memory.r_order = R_RANDOM;
      wait_cycles(RATE_WARM_CYCLES);
      rate_window("split_fixed_random", "4 KiB copies from source offset 20 to destination offset 120 and R interleaved at random", 0);
      stop = 1;
    end
  join
endtask

// ------------------------------------------------------------------ latency

task automatic test_latency();
  watchdog_cycles = 20000;
  memory.r_order = R_IN_ORDER;
  memory.in_order_gap_lo = 0;
  memory.in_order_gap_hi = 16;
  memory.read_latency_lo = 8;
  memory.read_latency_hi = 30;
  memory.b_latency_lo = 2;
  memory.b_latency_hi = 20;
  mmu.latency_lo = 4;
  mmu.latency_hi = 4;
  mmu.oldest_first = 1;
  ref_model.latency_limit = 9;
  start_up();
  if (!phases_only) begin
    stream_copies(16'h0020, 24_000, 64, 1024, 64, 300, 1);
    wait_idle("latency copies", 10000);
    stream_copies(16'h0020, 16_000, 1024, 2048, 64, 0, 2);
    wait_idle("latency copies", 10000);
  end
  scenario_page_split_latency();
  scenario_shared_block_latency();
  final_checks("latency", 10000);
  if (ref_model.latency_count == 0) fail("no chunk latency was measured");
  $display("FIGURE latency_max_cycles %0d", ref_model.latency_max);
  $display("R to W latency: %0d chunks at the head, mean %0.2f, max %0d cycles", ref_model.latency_count,
           real'(ref_model.latency_sum) / real'(ref_model.latency_count), ref_model.latency_max);
  foreach (ref_model.latency_unjudged[why]) $display("R to W latency: %0d chunks not judged, %s", ref_model.latency_unjudged[why], why);
endtask

// ------------------------------------------------------------------ misaligned

function automatic longint unsigned alloc_top_pa(longint unsigned length, int offset);
  for (int attempt = 0; attempt < 50; attempt++) begin
    longint unsigned page;
    page = 1 + (test_rng.next() % ((64'd1 << 36) - 4));
    ref_model.map_to_top(page << 12);
    if (ref_model.claim((page << 12) + longint'(offset), length)) return (page << 12) + longint'(offset);
    ref_model.pa_override.delete(page);
  end
  fail("testbench: no page for the top PA");
  return 0;
endfunction

task automatic odd_copies(logic [15:0] streams, int per_stream, int release_pm, int outstanding);
  int given[STREAM_SLOTS];
  int base[STREAM_SLOTS];
  bit more;
  for (int s = 0; s < NUM_STREAMS; s++) begin
    given[s] = 0;
    base[s] = ref_model.copies_done(s);
  end
  do begin
    more = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!streams[s] || given[s] >= per_stream) continue;
      more = 1;
      if (given[s] - (ref_model.copies_done(s) - base[s]) < outstanding) begin
        source.push(odd_copy(s, release_pm));
        given[s]++;
      end
    end
    @(posedge clk);
  end while (more);
endtask

localparam int PAGE_SPLIT_BURSTS = 6;
localparam int PAGE_SPLIT_GAPS = 42;
int page_split_streams[$] = '{4, 1};

task automatic test_misaligned();
  desc_t d;
  bit done = 0;
  watchdog_cycles = 200000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 150;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 80;
  memory.ar_ready_pm = 800;
  memory.aw_ready_pm = 700;
  memory.w_ready_pm = 700;
  mmu.latency_lo = 4;
  mmu.latency_hi = 40;
  source.gap_pm = 300;
  start_up();

  // edges of the address spaces and of the length range
  d = make_copy(3, 777, rand_offset(1), 0, 1, 0);
  d.dst_va = ref_model.alloc_top(777);
  source.push(d);
  d = make_copy(4, 300, 4000, 0, 1, 0);
  d.dst_va = alloc_top_pa(300, 4000);
  source.push(d);
  source.push(make_copy(0, 1, 63, 0, 1, 0));
  source.push(make_copy(0, 1, 0, 63, 0, 0));
  source.push(make_copy(1, 2, 127, 4095, 1, 0));
  source.push(make_copy(2, 0, 0, 0, 1, 0));
  source.push(make_copy(2, 0, 0, 0, 0, 0));
  source.push(make_copy(5, 4096, 4095, 1, 1, 0));
  source.push(make_copy(1, 8192, 65, 4033, 1, 0));
  source.push(make_copy(3, 129, 127, 63, 1, 0));
  odd_copies(ALL_STREAMS, 18, 500, 3);
  wait_idle("misaligned copies", 30000);

  // Full rate on W under the conditions of the interface's rate figure: copies of 4 KiB
  // or more on every stream, runs of eight, no back-pressure and latencies within their
  // bounds. Every copy is misaligned on both sides and ends with a release.
  memory.r_order = R_RUNS8;
  memory.ar_ready_pm = 1000;
  memory.aw_ready_pm = 1000;
  memory.w_ready_pm = 1000;
  memory.read_latency_lo = 24;
  memory.read_latency_hi = RATE_READ_CYCLES - 32;
  memory.b_latency_lo = 8;
  memory.b_latency_hi = RATE_WRITE_CYCLES - 16;
  mmu.latency_lo = 8;
  mmu.latency_hi = RATE_MMU_CYCLES - 8;
  memory.b_oldest_first = 1;
  mmu.oldest_first = 1;
  source.gap_pm = 0;
  memory.clear_returns();
  mmu.response_max = 0;
  fork
    begin
      stream_copies(ALL_STREAMS, 560_000, 4096, 16384, 1, 1000, 2, 1);
      done = 1;
    end
    measure_window(ALL_STREAMS, 64, done);
  join
  $display("FIGURE misaligned_write_beats_pct %s", percent(window_w, window_cycles));
  window_report("misaligned");
  $display("longest returns: translation %0d, read %0d, write response %0d cycles", mmu.response_max,
           memory.read_return_max, memory.write_return_max);

  // The figure is judged only if the MMU and the write responses kept to their bounds.
  // Reads are ready within theirs, but can wait longer for R while the block keeps it busy.
  if (mmu.response_max > RATE_MMU_CYCLES || memory.write_return_max > RATE_WRITE_CYCLES)
    fail($sformatf("testbench: translations took up to %0d cycles and write responses up to %0d, beyond %0d and %0d",
                   mmu.response_max, memory.write_return_max, RATE_MMU_CYCLES, RATE_WRITE_CYCLES));
  if (window_cycles < 1000) fail($sformatf("misaligned window of only %0d cycles", window_cycles));
  else if (100.0 * real'(window_w) / real'(window_cycles) < 98.0)
    fail($sformatf("misaligned copies wrote in %s%% of cycles with W held ready, below 98%% (W idle in %0d of %0d cycles, %0d of them with a write's data waiting 10 cycles or more)",
                   percent(window_w, window_cycles), window_w_idle, window_cycles, window_w_idle_waiting));
  wait_idle("misaligned", 20000);
  page_split_bursts();
  split_windows();
  final_checks("misaligned", RATE_DRAIN_CYCLES);
endtask

// Every chunk is read before AW and W are let go, so the drain is the only
// limit on W. The source offset 100 against the destination offset 3 puts each
// destination page boundary 33 bytes into a bank 1 source beat, which must
// drain as one operation, and an extra operation shows as a W gap. Two streams
// are needed because one alone drains too slowly to show it.
task automatic page_split_bursts();
  desc_t d;
  longint beats;
  longint start_w;
  longint first;
  longint gaps;
  gaps = 0;
  for (int burst = 0; burst < PAGE_SPLIT_BURSTS; burst++) begin
    memory.aw_ready_pm = 0;
    memory.w_ready_pm = 0;
    beats = 0;
    foreach (page_split_streams[i]) begin
      d = make_copy(page_split_streams[i], 15 * 1024, 100, 3, 0, 0);
      source.push(d);
      beats += ((d.dst_va + d.length - 1) >> 6) - (d.dst_va >> 6) + 1;
    end
    start_w = run_w;
    wait_cycles(2000);
    if (run_w != start_w) fail("testbench: W moved while it was held");

    memory.aw_ready_pm = 1000;
    memory.w_ready_pm = 1000;
    first = cycle;
    while (run_w == start_w && cycle - first < 2000) @(posedge clk);
    first = cycle;
    while (run_w - start_w < beats && cycle - first < 4000) @(posedge clk);
    if (run_w - start_w < beats) fail($sformatf("page split burst %0d wrote %0d of %0d beats", burst, run_w - start_w, beats));
    gaps += cycle - first - (beats - 1);
    wait_idle("page split bursts", 5000);
  end
  $display("FIGURE page_split_w_gaps %0d", gaps);
  if (gaps > PAGE_SPLIT_GAPS)
    fail($sformatf("page split bursts left W idle in %0d cycles, above %0d", gaps, PAGE_SPLIT_GAPS));
endtask

// ------------------------------------------------------------------ faults

task automatic test_faults();
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 120;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 60;
  memory.rresp_error_pm = 25;
  memory.bresp_error_pm = 25;
  memory.aw_ready_pm = 900;
  memory.w_ready_pm = 900;
  mmu.latency_lo = 4;
  mmu.latency_hi = 50;
  mmu.fault_pm = 80;
  mmu.refault_pm = 300;
  mmu.flt_stretch = 1;
  mmu.flt_ready_pm = 800;
  mmu.flt_low_lo = 150;
  mmu.flt_low_hi = 700;
  mmu.flt_high_lo = 30;
  mmu.flt_high_hi = 200;
  mmu.replay_delay_lo = 5;
  mmu.replay_delay_hi = 300;
  mmu.stray_rsp_pm = 15;
  mmu.duplicate_rsp_pm = 30;
  mmu.stray_replay_pm = 20;
  mmu.duplicate_replay_pm = 300;
  source.gap_pm = 200;
  start_up();
  if (!phases_only) fault_storm();
  fault_scenarios();

  // stray responses and replays with nothing in flight
  mmu.idle_strays = 12;
  mmu.stray_replay_pm = 200;
  wait_cycles(200);
  mmu.stray_replay_pm = 0;
  if (mmu.idle_strays != 0) fail("idle stray responses were not all taken");
  final_checks("faults", 10000);
  if (ref_model.count[CNT_FAULTS] == 0 || ref_model.count[CNT_STRAY_RSP] == 0 || ref_model.count[CNT_REPLAY_DROPS] == 0 ||
      (ref_model.count[CNT_AXI_ERRORS] == 0 && !phases_only))
    fail("the fault run did not produce every kind of event");
  $display("faults: %0d translation records, %0d AXI error records, %0d replays, %0d dropped, %0d stray responses",
           ref_model.count[CNT_FAULTS], ref_model.count[CNT_AXI_ERRORS], ref_model.count[CNT_REPLAYS],
           ref_model.count[CNT_REPLAY_DROPS], ref_model.count[CNT_STRAY_RSP]);
endtask

task automatic fault_storm();
  desc_t d;

  // pages that fault on several translations in a row
  for (int i = 0; i < 6; i++) begin
    d = make_copy(i, test_rng.range(2000, 6000), rand_offset(1), rand_offset(1), 1, 0);
    mmu.fault_page[(d.dst_va >> 12) + 1] = test_rng.range(1, 3);
    mmu.fault_page[d.src_va >> 12] = test_rng.range(1, 2);
    source.push(d);
  end

  // descriptors for missing streams, and empty ones
  for (int i = 0; i < 4; i++) begin
    d = make_copy(0, 512, 0, 0, 1, 0);
    d.stream = NUM_STREAMS + i * 2;
    source.push(d);
  end
  source.push(make_copy(NUM_STREAMS - 1, 0, 0, 0, 0, 0));

  odd_copies(ALL_STREAMS, 22, 600, 3);
  wait_idle("fault storm", 25000);
endtask

// Directed phases run on a quiet block: no random faults, errors or strays
task automatic fault_scenarios();
  mmu.fault_pm = 0;
  mmu.refault_pm = 0;
  mmu.stray_rsp_pm = 0;
  mmu.duplicate_rsp_pm = 0;
  mmu.stray_replay_pm = 0;
  mmu.duplicate_replay_pm = 0;
  mmu.flt_stretch = 0;
  mmu.flt_ready_pm = 1000;
  mmu.latency_lo = 2;
  mmu.latency_hi = 6;
  memory.rresp_error_pm = 0;
  memory.bresp_error_pm = 0;
  memory.aw_ready_pm = 1000;
  memory.w_ready_pm = 1000;
  source.gap_pm = 0;
  scenario_duplicate_replay();
  scenario_replay_before_record();
  scenario_release_after_replay();
  scenario_stray_response();
  scenario_stray_before_reuse();
endtask

// ------------------------------------------------------------------ unserviced fault

task automatic test_unserviced();
  watchdog_cycles = 40000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 20;
  memory.read_latency_hi = 80;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 40;
  mmu.latency_lo = 8;
  mmu.latency_hi = 30;
  ref_model.tag_share_check = 1;
  start_up();
  if (!phases_only) unserviced_shares();
  wait_tag_share(TAG_SHARE_RESET);
  mmu.stream_latency[0] = -1;
  scenario_slots_exhausted();
  scenario_reserve_chain();
  final_checks("unserviced", 15000);
endtask

task automatic unserviced_shares();
  logic [31:0] v;
  longint start;
  longint w_start;
  int deadline;
  mmu.stream_latency[0] = 300;
  mmu.fault_first_mask = 16'h0001;
  mmu.replay_hold_mask = 16'h0001;
  source.push(make_copy(0, 48 * 1024, rand_offset(1), rand_offset(1), 1, 0));
  wait_cycles(700);
  if (ref_model.fault_count[0] == 0) fail("the first chunk of stream 0 did not fault");
  $display("stream 0 holds %0d tags while it waits for its replay", ref_model.held[0]);
  ring_read(REG_STREAM_FAULT, v);
  if (!v[0]) fail($sformatf("STREAM_FAULT reads 0x%0h while stream 0 waits for its replay", v));
  ring_read(REG_TAGS_FREE, v);

  // the other streams share what is left
  start = cycle;
  w_start = run_w;
  for (int s = 1; s < NUM_STREAMS; s++)
    for (int i = 0; i < 2; i++) source.push(make_copy(s, 4096, rand_offset(64), rand_offset(64), 1, 0));
  // a quarter of full rate, plus the latency of the last copies
  deadline = 4 * (NUM_STREAMS - 1) * 2 * 64 + 2000;
  while (1) begin
    bit all = 1;
    for (int s = 1; s < NUM_STREAMS; s++) if (!ref_model.stream_idle(s)) all = 0;
    if (all && source.pending() == 0) break;
    if (cycle - start > deadline) begin
      fail($sformatf("other streams did not finish within %0d cycles while stream 0 waited", deadline));
      ref_model.report_outstanding();
      break;
    end
    @(posedge clk);
  end
  $display("FIGURE unserviced_other_write_beats_pct %s", percent(run_w - w_start, cycle - start));
  $display("other streams finished in %0d cycles", cycle - start);
  if (!ref_model.stream_idle(0) && ref_model.retire_ptr[0] != 0) fail("stream 0 retired chunks before its replay");

  mmu.replay_hold_mask = 0;
  mmu.release_replays();
  wait_idle("unserviced", 15000);

  // TAG_SHARE of 0 and 1 acts as 2
  // The one-chunk copy faults with its stream holding one tag, so the next copy
  // must bring the stream to exactly 2 while the fault is held.
  for (int share = 0; share < 2; share++) begin
    int s = 1 + share;
    longint wait_start;
    ring_write(REG_TAG_SHARE, share);
    ring_read(REG_TAG_SHARE, v);
    while (cycle <= ref_model.tag_share_settled) @(posedge clk);
    mmu.stream_latency[s] = 150;
    mmu.fault_first_mask[s] = 1'b1;
    mmu.replay_hold_mask[s] = 1'b1;
    source.push(make_copy(s, 64, 0, 0, 0, 0));
    wait_start = cycle;
    while (ref_model.fault_count[s] == 0 && cycle - wait_start < 1000) @(posedge clk);
    if (ref_model.fault_count[s] == 0) fail($sformatf("the single chunk of stream %0d did not fault", s));
    source.push(make_copy(s, 4096, 0, 0, 0, 0));
    wait_cycles(400);
    if (ref_model.held[s] != 2)
      fail($sformatf("stream %0d holds %0d tags while its fault is pending with TAG_SHARE %0d, expected 2",
                     s, ref_model.held[s], share));
    mmu.replay_hold_mask = 0;
    mmu.release_replays();
    mmu.stream_latency[s] = -1;
    wait_idle("unserviced", 15000);
  end
endtask

// ------------------------------------------------------------------ full tables

task automatic test_full_tables();
  watchdog_cycles = 45000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 60;
  memory.b_latency_lo = 2;
  memory.b_latency_hi = 30;
  mmu.latency_lo = 4;
  mmu.latency_hi = 20;
  desc_ready_free_check = 1;
  start_up();
  if (!phases_only) full_tables_fill();
  scenario_reserve_carry();
  scenario_reserve_for_new_work();
  final_checks("full tables", 20000);
endtask

task automatic full_tables_fill();
  longint start;
  longint high_edges;
  mmu.hold_mask = 16'h0001;

  // stream 0 takes every tag it may have
  for (int i = 0; i < 6; i++) source.push(make_copy(0, 8192, 0, 0, 0, 0));
  start = cycle;
  while (ref_model.held[0] < STREAM_TAG_LIMIT && cycle - start < 3000) @(posedge clk);
  wait_cycles(100);
  if (ref_model.held[0] != STREAM_TAG_LIMIT)
    fail($sformatf("stream 0 reached %0d tags, expected %0d", ref_model.held[0], STREAM_TAG_LIMIT));

  // the others still run on their reserve
  for (int s = 1; s < NUM_STREAMS; s++)
    for (int i = 0; i < 5; i++) source.push(make_copy(s, 512, rand_offset(64), rand_offset(64), 1, 0));
  start = cycle;
  while (1) begin
    bit all = 1;
    for (int s = 1; s < NUM_STREAMS; s++) if (!ref_model.stream_idle(s)) all = 0;
    if (all && source.pending() == 0) break;
    if (cycle - start > 8000) begin
      fail("other streams made no progress while stream 0 held its tags");
      ref_model.report_outstanding();
      break;
    end
    @(posedge clk);
  end
  if (ref_model.held_total_max != NUM_TAGS)
    fail($sformatf("at most %0d tags were in use at once, expected all %0d", ref_model.held_total_max, NUM_TAGS));

  // fill every descriptor slot
  mmu.hold_mask = 16'hFFFF;
  for (int i = 0; i < 260; i++) source.push(make_copy(1 + i % (NUM_STREAMS - 1), 64, rand_offset(64), rand_offset(64), 0, 0));
  start = cycle;
  while (ref_model.copies_open < NUM_SLOTS && cycle - start < 2000) @(posedge clk);
  if (ref_model.copies_open != NUM_SLOTS) fail($sformatf("only %0d descriptors taken", ref_model.copies_open));
  wait_cycles(1);
  high_edges = desc_high_edges;
  wait_cycles(300);
  high_edges = desc_high_edges - high_edges;
  if (high_edges != 0) fail($sformatf("desc_ready high in %0d of 300 cycles with every slot held", high_edges));
  if (source.pending() == 0) fail("testbench: no descriptor left waiting");

  // let everything drain
  mmu.hold_mask = 0;
  wait_idle("full tables", 20000);
endtask

// ------------------------------------------------------------------ reorder

task automatic test_reorder();
  watchdog_cycles = 30000;
  mmu.latency_lo = 2;
  mmu.latency_hi = 40;
  memory.b_latency_lo = 2;
  memory.b_latency_hi = 40;

  // one stream, later chunks return before the head
  memory.r_order = R_REVERSE;
  memory.reverse_group = 12;
  memory.reverse_wait = 80;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 40;
  start_up();
  if (!phases_only) reorder_traffic();
  scenario_skid_presence();
  scenario_early_return_bypass();
  scenario_skid_fill();
  final_checks("reorder", 15000);
endtask

task automatic reorder_traffic();
  odd_copies(16'h0004, 14, 300, 2);
  wait_idle("reversed returns", 15000);

  // every stream, returns bunched on one bank
  memory.r_order = R_RUNS8;
  memory.read_latency_lo = 40;
  memory.read_latency_hi = 48;
  stream_copies(ALL_STREAMS, 160_000, 2048, 4096, 128, 300, 2);
  wait_idle("bank runs of eight", 15000);

  memory.r_order = R_REVERSE;
  memory.reverse_group = 16;
  memory.reverse_wait = 40;
  memory.read_latency_lo = 30;
  memory.read_latency_hi = 40;
  stream_copies(ALL_STREAMS & ~16'h000C, 120_000, 1024, 4096, 64, 300, 2);
  wait_idle("reversed groups", 15000);
endtask

// ------------------------------------------------------------------ core reset

task automatic traffic_for_reset(int copies_per_stream);
  for (int s = 0; s < NUM_STREAMS; s++)
    for (int i = 0; i < copies_per_stream; i++) source.push(odd_copy(s, 700));
endtask

task automatic test_reset_core();
  logic [31:0] v;
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 100;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 60;
  mmu.latency_lo = 4;
  mmu.latency_hi = 40;
  mmu.fault_pm = 60;
  mmu.flt_stretch = 1;
  mmu.flt_low_lo = 100;
  mmu.flt_low_hi = 300;
  mmu.replay_delay_lo = 20;
  mmu.replay_delay_hi = 200;
  memory.rresp_error_pm = 10;
  source.gap_pm = 100;
  start_up();
  ring_write(REG_CONTROL, 1);
  ring_write(REG_TAG_SHARE, 90);

  traffic_for_reset(6);
  wait_cycles(1500 + test_rng.range(0, 300));
  core_reset_pulse(test_rng.range(6, 20));
  fork
    begin
      ring_read(REG_CONTROL, v);
      if (v != 1) fail($sformatf("CONTROL reads %0d after a core reset, expected the ring's 1", v));
    end
  join_none
  traffic_for_reset(4);
  wait_cycles(1200 + test_rng.range(0, 300));

  // again, with fault records waiting
  mmu.flt_stretch = 0;
  mmu.flt_ready_pm = 0;
  wait_cycles(150);
  core_reset_pulse(test_rng.range(3, 10));
  mmu.flt_ready_pm = 1000;
  ring_read(REG_TAG_SHARE, v);
  if (v != 90) fail($sformatf("TAG_SHARE reads %0d after a core reset, expected 90", v));
  traffic_for_reset(3);
  wait_idle("core reset", 20000);
  scenario_share_after_core_reset(90);
  final_checks("core reset", 20000);
endtask

// ------------------------------------------------------------------ ring reset

task automatic test_reset_ring();
  logic [31:0] v;
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 100;
  mmu.latency_lo = 4;
  mmu.latency_hi = 40;
  mmu.fault_pm = 50;
  mmu.replay_delay_lo = 10;
  mmu.replay_delay_hi = 100;
  mmu.stray_rsp_pm = 10;
  source.gap_pm = 100;
  ring.background_pm = 300;
  start_up();
  ring_write(REG_CONTROL, 1);
  ring_write(REG_TAG_SHARE, 37);
  wait_ring(4);
  traffic_for_reset(8);
  fork
    repeat (3) read_all_status();
  join
  wait_cycles(800);

  // reads and pass-through traffic keep flowing into the reset
  fork
    repeat (2) begin
      void'(ring.send(0, REG_COUNT_COPIES, 0));
      void'(ring.send(0, REG_ID, 0, 3));
    end
  join_none
  ring_reset_pulse(test_rng.range(4, 10));
  ring_read(REG_CONTROL, v);
  if (v != 0) fail($sformatf("CONTROL reads %0d after a ring reset", v));
  ring_read(REG_TAG_SHARE, v);
  if (v != TAG_SHARE_RESET) fail($sformatf("TAG_SHARE reads %0d after a ring reset", v));
  wait_ring(SNAPSHOT_AGE_RING + 10);
  repeat (3) read_all_status();
  traffic_for_reset(2);
  final_checks("ring reset", 20000);
endtask

// ------------------------------------------------------------------ register ring

task automatic test_ring();
  logic [31:0] v;
  desc_t d;
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 10;
  memory.read_latency_hi = 60;
  mmu.latency_lo = 4;
  mmu.latency_hi = 30;
  ring.background_pm = 400;
  start_up();

  // every address, idle
  for (int a = 0; a < 48; a++) ring_read(8'(a), v);
  ring_read(8'h80, v);
  if (v != 0) fail($sformatf("unused address 0x80 reads 0x%0h", v));
  ring_read(8'hFF, v);
  if (v != 0) fail($sformatf("unused address 0xFF reads 0x%0h", v));
  if (ring.revision < 0) fail("ID was never read");

  // writes: read-write bits, read-only registers, unused addresses
  ring_write(REG_CONTROL, 32'hFFFF_FFFF);
  ring_read(REG_CONTROL, v);
  if (v != 1) fail($sformatf("CONTROL reads 0x%0h after writing all ones", v));
  ring_write(REG_CONTROL, 32'hFFFF_FFFE);
  ring_read(REG_CONTROL, v);
  if (v != 0) fail($sformatf("CONTROL reads 0x%0h after clearing bit 0", v));
  ring_write(REG_TAG_SHARE, 32'hFFFF_FE05);
  ring_read(REG_TAG_SHARE, v);
  if (v != 32'h05) fail($sformatf("TAG_SHARE reads 0x%0h after writing 0xFFFFFE05", v));
  ring_write(REG_ID, 32'h1234_5678);
  ring_write(REG_TAGS_FREE, 32'h0000_0011);
  ring_write(REG_SLOTS_FREE, 32'h0000_0022);
  ring_write(REG_COUNT_COPIES, 32'h0000_0033);
  ring_write(REG_COUNT_BAD_DESC, 32'h0000_0044);
  ring_write(8'h30, 32'hFFFF_FFFF);
  ring_write(8'h03, 32'hFFFF_FFFF);
  wait_ring(4);
  read_all_status();
  ring_read(8'h30, v);
  if (v != 0) fail($sformatf("unused address 0x30 reads 0x%0h after a write", v));
  ring_read(8'h03, v);
  if (v != 0) fail($sformatf("unused address 0x03 reads 0x%0h after a write", v));

  // two TAG_SHARE writes back to back: the core must end with the second
  ring_write(REG_TAG_SHARE, 12);
  ring_write(REG_TAG_SHARE, 4);
  ring_read(REG_TAG_SHARE, v);
  if (v != 4) fail($sformatf("TAG_SHARE reads %0d after writing 12 then 4", v));
  wait_ring(SNAPSHOT_AGE_RING + 4);
  ref_model.tag_share_check = 1;
  mmu.latency_lo = 2;
  mmu.latency_hi = 6;
  mmu.fault_first_mask = 16'h0002;
  mmu.replay_hold_mask = 16'h0002;
  source.push(make_copy(1, 16384, rand_offset(1), rand_offset(1), 1, 0));
  wait_cycles(600);
  if (ref_model.fault_count[1] == 0) fail("the first chunk of stream 1 did not fault");
  $display("stream 1 held at most %0d tags with TAG_SHARE 4 and a pending fault", ref_model.held_max[1]);
  ring_read(REG_STREAM_FAULT, v);
  if (v != 32'h2) fail($sformatf("STREAM_FAULT reads 0x%0h while stream 1 waits, expected 0x2", v));
  ring_read(REG_STREAM_AT_MMU, v);
  mmu.replay_hold_mask = 0;
  mmu.release_replays();
  wait_idle("TAG_SHARE copy", 10000);
  ref_model.tag_share_check = 0;

  // HOLD_ON_MISS is stored and synchronized; in Rev A it changes nothing
  ring_write(REG_CONTROL, 1);
  wait_ring(SNAPSHOT_AGE_RING + 4);
  mmu.latency_lo = 60;
  mmu.latency_hi = 60;
  for (int s = 0; s < NUM_STREAMS; s++) ref_model.at_mmu_requests_max[s] = 0;
  source.push(make_copy(2, 4096, 0, 0, 1, 0));
  wait_idle("HOLD_ON_MISS copy", 5000);
  if (ring.revision == 1 && ref_model.at_mmu_requests_max[2] < 2)
    fail("with HOLD_ON_MISS set, stream 2 never had two translations outstanding (Rev A ignores the bit)");
  if (ring.revision == 2 && ref_model.at_mmu_requests_max[2] > 1)
    fail($sformatf("with HOLD_ON_MISS set in Rev B, stream 2 had %0d translations outstanding",
                   ref_model.at_mmu_requests_max[2]));
  ring_write(REG_CONTROL, 0);

  // counters under traffic with faults, strays and dropped descriptors
  mmu.latency_lo = 4;
  mmu.latency_hi = 40;
  mmu.fault_pm = 60;
  mmu.refault_pm = 200;
  mmu.replay_delay_lo = 10;
  mmu.replay_delay_hi = 150;
  mmu.stray_rsp_pm = 10;
  mmu.stray_replay_pm = 10;
  memory.rresp_error_pm = 15;
  for (int i = 0; i < 3; i++) begin
    d = make_copy(0, 128, 0, 0, 0, 0);
    d.stream = 15 - i;
    source.push(d);
  end
  traffic_for_reset(3);
  fork
    repeat (6) read_all_status();
  join
  final_checks("ring", 20000);
  read_all_status();
endtask

// ------------------------------------------------------------------ long latency

task automatic test_long_latency();
  bit done = 0;
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 400;
  memory.read_latency_hi = 900;
  memory.b_latency_lo = 8;
  memory.b_latency_hi = 120;
  mmu.latency_lo = 8;
  mmu.latency_hi = 60;
  start_up();
  fork
    begin
      stream_copies(ALL_STREAMS, 400_000, 4096, 8192, 64, 500, 2);
      done = 1;
    end
    measure_window(ALL_STREAMS, 32, done);
  join
  $display("FIGURE long_read_beats_pct %s", percent(window_r, window_cycles));
  final_checks("long latency", 20000);
endtask

// ------------------------------------------------------------------ fence

task automatic test_fence();
  watchdog_cycles = 30000;
  memory.r_order = R_RANDOM;
  memory.read_latency_lo = 4;
  memory.read_latency_hi = 120;
  memory.b_latency_lo = 4;
  memory.b_latency_hi = 100;
  mmu.latency_lo = 2;
  mmu.latency_hi = 80;
  start_up();
  if (!phases_only) fence_chains();
  scenario_fence_after_write_error();
  scenario_write_error_ranges();
  scenario_write_error_codes();
  scenario_fence_records_held();
  if (!phases_only) unfenced_pairs();
  final_checks("fence", 15000);
endtask

task automatic fence_chains();
  desc_t a, b, c;
  for (int round = 0; round < 3; round++) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      longint unsigned len;
      longint unsigned skip;
      len = test_rng.range(1, 5000);
      skip = test_rng.range(0, int'(len) - 1);
      a = make_copy(s, len, rand_offset(1), rand_offset(1), test_rng.chance(500), 0);
      b = make_copy(s, len - skip, 0, rand_offset(1), test_rng.chance(500), 1);
      b.src_va = a.dst_va + skip;
      source.push(a);
      source.push(b);
      if (test_rng.chance(500)) begin
        // a third link, and a fenced release with no data
        c = make_copy(s, b.length, 0, rand_offset(1), 1, 1);
        c.src_va = b.dst_va;
        source.push(c);
        c = make_copy(s, 0, 0, 0, 1, 1);
        source.push(c);
      end
    end
    wait_idle("fenced chains", 15000);
  end
endtask

// without fence the second copy may read stale bytes: only completion is judged
task automatic unfenced_pairs();
  desc_t a, b;
  for (int s = 0; s < NUM_STREAMS; s++) begin
    longint unsigned len;
    len = test_rng.range(64, 4000);
    a = make_copy(s, len, rand_offset(1), rand_offset(1), 1, 0);
    b = make_copy(s, len, 0, rand_offset(1), 1, 0);
    b.src_va = a.dst_va;
    source.push(a);
    source.push(b, 1);
  end
endtask

// ------------------------------------------------------------------ dispatch

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "latency": test_latency();
    "misaligned": test_misaligned();
    "faults": test_faults();
    "unserviced": test_unserviced();
    "full_tables": test_full_tables();
    "reorder": test_reorder();
    "reset_core": test_reset_core();
    "reset_ring": test_reset_ring();
    "ring": test_ring();
    "long_latency": test_long_latency();
    "fence": test_fence();
    default: fail($sformatf("unknown run %s", test_name));
  endcase
  finish_run();
endtask
