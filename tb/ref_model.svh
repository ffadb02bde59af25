// Reference model and scoreboard of the copy queue
class RefModel;
  localparam int HISTORY = 1024;
  localparam int HELD_HISTORY = 32;
  localparam int RESERVE_HISTORY = 4096;
  localparam int RESPONSE_HISTORY = 1024;
  localparam longint unsigned VA_MASK = (64'd1 << 49) - 1;
  localparam longint unsigned PA_PAGE_MASK = (64'd1 << 35) - 1;

  Rng rng;
  longint unsigned map_seed;
  longint unsigned content_seed;

  // page map and address allocation
  longint unsigned pa_override[longint unsigned];
  bit va_page_used[longint unsigned];
  bit pa_page_used[longint unsigned];

  // expected memory image, per 64-byte PA block
  block_t image[longint unsigned];
  strobe_t image_written[longint unsigned];
  strobe_t image_undefined[longint unsigned];

  // streams
  Copy copies[STREAM_SLOTS][$];
  Chunk chunks[STREAM_SLOTS][$];
  Write writes[STREAM_SLOTS][$];
  int next_request[STREAM_SLOTS];
  int next_aw[STREAM_SLOTS];
  int next_b[STREAM_SLOTS];
  int next_w[STREAM_SLOTS];
  int retire_ptr[STREAM_SLOTS];
  int copy_retire_ptr[STREAM_SLOTS];
  int translated_count[STREAM_SLOTS];
  int held[STREAM_SLOTS];
  int held_max[STREAM_SLOTS];
  int fault_count[STREAM_SLOTS];
  longint fault_since[STREAM_SLOTS];
  int at_mmu_count[STREAM_SLOTS];
  int at_mmu_requests[STREAM_SLOTS];
  int at_mmu_requests_max[STREAM_SLOTS];
  int held_total;
  int held_total_max;
  int unfreed_chunks;
  int copies_open;
  int copies_unreleased;
  longint slots_taken;
  longint slots_freed;
  int next_copy_id;

  // tags
  Chunk tag_chunk[NUM_TAGS];
  tag_state_e tag_state[NUM_TAGS];

  // W beats pair with AWs in issue order
  Write aw_waiting[$];
  block_t w_early_data[$];
  strobe_t w_early_strobe[$];
  longint w_early_cycle[$];
  longint aw_count;
  longint w_count;
  int aw_lead_max;

  // counters as the registers should show them
  longint count[CNT_NUM];
  longint replays_since_reset;
  longint descs_dropped_since_reset;
  longint descs_accepted;

  // history for the snapshot checks
  longint hist_cycle[HISTORY];
  bit hist_reset[HISTORY];
  longint hist_count[HISTORY][CNT_NUM];
  logic [15:0] hist_fault[HISTORY];
  logic [15:0] hist_mmu_must[HISTORY];
  logic [15:0] hist_mmu_may[HISTORY];
  int hist_tags_lb[HISTORY];
  int hist_tags_ub[HISTORY];
  int hist_slots_lb[HISTORY];
  int hist_slots_ub[HISTORY];
  longint hist_slots_freed[HISTORY];
  int held_hist[STREAM_SLOTS][HELD_HISTORY];
  longint held_hist_cycle[HELD_HISTORY];

  // Tag reserve (Tags). A stream has work from work_from until its copies have
  // released every tag. reserve_short marks, per cycle, the streams that could
  // not then take a tag beyond their own reserve.
  int copies_with_tags[STREAM_SLOTS];
  longint work_from[STREAM_SLOTS];
  logic [15:0] reserve_short[RESERVE_HISTORY];
  longint reserve_cycle[RESERVE_HISTORY];
  longint request_cycles[STREAM_SLOTS][$];
  longint reserve_judged;
  longint reserve_unjudged;
  longint request_busy_cycle;

  // Cycles in which a translation response may wait on its way to taking
  // effect, as far as the ports show it (Translation port)
  int faults_unsent;
  bit ar_held_last;
  bit response_wait[RESPONSE_HISTORY];
  longint response_wait_cycle[RESPONSE_HISTORY];

  // TAG_SHARE as the core should see it
  bit tag_share_check;
  int tag_share_value;
  longint tag_share_settled;

  // events of one tag are printed when set (+debug_tag=N)
  int debug_tag = -1;
  bit debug_copies = 0;
  bit debug_replays = 0;

  function void note(int tag, string msg);
    if (tag == debug_tag) $display("tag %0d cycle %0d: %s", tag, cycle, msg);
  endfunction

  // port events for the latency bound: per stream, the first chunk without all its
  // data and the last R beat of the chunks before it
  int data_prefix[STREAM_SLOTS];
  longint data_prefix_done[STREAM_SLOTS];
  longint other_ready_cycle[STREAM_SLOTS];
  longint write_stall_cycle;

  // latency and ordering figures
  int latency_limit;
  int latency_max;
  longint latency_unjudged[string];
  longint latency_count;
  longint latency_sum;

  function new(longint unsigned seed);
    rng = new(seed ^ 64'h5EED_0F0F_0000_0001);
    map_seed = rng.next();
    content_seed = rng.next();
    for (int h = 0; h < HISTORY; h++) begin
      hist_cycle[h] = -1;
      hist_reset[h] = 1'b1;
    end
    tag_share_check = 0;
    tag_share_value = TAG_SHARE_RESET;
    tag_share_settled = 0;
    latency_limit = 0;
    latency_max = 0;
    latency_unjudged.delete();
    latency_count = 0;
    latency_sum = 0;
    next_copy_id = 0;
    clear_state();
  endfunction

  function void clear_state();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      copies[s].delete();
      chunks[s].delete();
      writes[s].delete();
      next_request[s] = 0;
      next_aw[s] = 0;
      next_b[s] = 0;
      next_w[s] = 0;
      retire_ptr[s] = 0;
      copy_retire_ptr[s] = 0;
      translated_count[s] = 0;
      held[s] = 0;
      held_max[s] = 0;
      fault_count[s] = 0;
      fault_since[s] = -1;
      at_mmu_count[s] = 0;
      at_mmu_requests[s] = 0;
      at_mmu_requests_max[s] = 0;
      data_prefix[s] = 0;
      data_prefix_done[s] = -1;
      other_ready_cycle[s] = -1;
      for (int h = 0; h < HELD_HISTORY; h++) held_hist[s][h] = 0;
      copies_with_tags[s] = 0;
      work_from[s] = 0;
      request_busy_cycle = -1;
      request_cycles[s].delete();
    end
    for (int h = 0; h < HELD_HISTORY; h++) held_hist_cycle[h] = -1;
    for (int h = 0; h < RESERVE_HISTORY; h++) begin
      reserve_short[h] = 0;
      reserve_cycle[h] = -1;
    end
    faults_unsent = 0;
    ar_held_last = 0;
    for (int h = 0; h < RESPONSE_HISTORY; h++) response_wait_cycle[h] = -1;
    for (int t = 0; t < NUM_TAGS; t++) begin
      tag_chunk[t] = null;
      tag_state[t] = TAG_FREE;
    end
    aw_waiting.delete();
    w_early_data.delete();
    w_early_strobe.delete();
    w_early_cycle.delete();
    aw_count = 0;
    w_count = 0;
    aw_lead_max = 0;
    write_stall_cycle = -1;
    held_total = 0;
    held_total_max = 0;
    unfreed_chunks = 0;
    copies_open = 0;
    copies_unreleased = 0;
    slots_taken = 0;
    slots_freed = 0;
    for (int c = 0; c < CNT_NUM; c++) count[c] = 0;
    replays_since_reset = 0;
    descs_dropped_since_reset = 0;
    descs_accepted = 0;
  endfunction

  // ---------------------------------------------------------------- pages

  function longint unsigned pa_page(longint unsigned va_page);
    if (pa_override.exists(va_page)) return pa_override[va_page];
    return Rng::mix(va_page ^ map_seed) & PA_PAGE_MASK;
  endfunction

  function logic [46:0] pa_of(longint unsigned va);
    longint unsigned page = pa_page((va & VA_MASK) >> 12);
    return {page[34:0], va[11:0]};
  endfunction

  // Reserve the VA pages of [base, base + length) and their PA pages
  function bit claim(longint unsigned base, longint unsigned length);
    longint unsigned first = base >> 12;
    longint unsigned last = (base + (length == 0 ? 1 : length) - 1) >> 12;
    if (((base + length) & ~VA_MASK) != 0 && (base + length) != (VA_MASK + 1)) return 0;
    for (longint unsigned p = first; p <= last; p++)
      if (va_page_used.exists(p) || pa_page_used.exists(pa_page(p))) return 0;
    for (longint unsigned p = first; p <= last; p++) begin
      va_page_used[p] = 1;
      pa_page_used[pa_page(p)] = 1;
    end
    return 1;
  endfunction

  // A fresh VA range with the given offset inside its first page
  function longint unsigned alloc(longint unsigned length, int page_offset);
    longint unsigned pages = ((longint'(page_offset) + length) >> 12) + 2;
    for (int attempt = 0; attempt < 200; attempt++) begin
      longint unsigned page;
      longint unsigned base;
      page = 1 + (rng.next() % ((64'd1 << 37) - pages - 2));
      base = (page << 12) + longint'(page_offset);
      if (claim(base, length)) return base;
    end
    fail("testbench: no free VA range");
    return 0;
  endfunction

  // A range that ends at the top of the VA space
  function longint unsigned alloc_top(longint unsigned length);
    longint unsigned base = (VA_MASK + 1) - length;
    if (!claim(base, length)) fail("testbench: top of VA space already used");
    return base;
  endfunction

  // Send one VA page to the top PA page
  function void map_to_top(longint unsigned va);
    longint unsigned top = PA_PAGE_MASK;
    if (!pa_page_used.exists(top)) pa_override[(va & VA_MASK) >> 12] = top;
  endfunction

  // ---------------------------------------------------------------- image

  function block_t initial_block(longint unsigned pa_block);
    block_t v;
    for (int i = 0; i < 8; i++) v[64*i +: 64] = Rng::mix(content_seed + pa_block * 8 + longint'(i));
    return v;
  endfunction

  function block_t image_block(longint unsigned pa_block);
    if (image.exists(pa_block)) return image[pa_block];
    return initial_block(pa_block);
  endfunction

  function void image_merge(longint unsigned pa_block, block_t data, strobe_t strobe);
    block_t m = byte_mask(strobe);
    image[pa_block] = (image_block(pa_block) & ~m) | (data & m);
    if (!image_written.exists(pa_block)) image_written[pa_block] = 0;
    if (!image_undefined.exists(pa_block)) image_undefined[pa_block] = 0;
    image_written[pa_block] |= strobe;
    image_undefined[pa_block] &= ~strobe;
  endfunction

  function void image_forget(longint unsigned pa_block, strobe_t strobe);
    if (!image_undefined.exists(pa_block)) image_undefined[pa_block] = 0;
    image_undefined[pa_block] |= strobe;
  endfunction

  // 64 bytes of the expected image starting at any VA
  function block_t gather(longint unsigned va);
    longint unsigned a = va & VA_MASK & ~64'd63;
    int shift = int'(va & 63);
    logic [1023:0] both;
    both[511:0] = image_block(longint'(pa_of(a)) >> 6);
    both[1023:512] = image_block(longint'(pa_of((a + 64) & VA_MASK)) >> 6);
    return block_t'(both >> (8 * shift));
  endfunction

  // ---------------------------------------------------------------- descriptors

  function void accept_desc(logic [255:0] raw, bit data_unchecked, longint cyc);
    desc_t d = unpack_desc(raw);
    Copy c;
    int s;
    longint unsigned first_block;
    longint unsigned last_block;
    longint unsigned offset;

    descs_accepted++;
    if (d.stream >= NUM_STREAMS) begin
      count[CNT_BAD_DESC]++;
      descs_dropped_since_reset++;
      return;
    end
    if (d.length == 0 && !d.semaphore) begin
      descs_dropped_since_reset++;
      return;
    end

    c = new(next_copy_id++, d, cyc);
    if (debug_copies)
      $display("copy %0d cycle %0d: stream %0d src_va 0x%0h dst_va 0x%0h length %0d release %0d fence %0d", c.id, cyc,
               d.stream, d.src_va, d.dst_va, d.length, d.semaphore, d.fence);
    c.data_unchecked = data_unchecked;
    s = d.stream;
    c.first_chunk = chunks[s].size();
    c.first_write = writes[s].size();

    // data writes, one per destination block
    if (d.length > 0) begin
      first_block = d.dst_va & ~64'd63;
      last_block = (d.dst_va + d.length - 1) & ~64'd63;
      for (longint unsigned b = first_block; b <= last_block; b += 64) begin
        longint unsigned lo = (b > d.dst_va) ? b : d.dst_va;
        longint unsigned hi = (b + 63 < d.dst_va + d.length - 1) ? b + 63 : d.dst_va + d.length - 1;
        Write w;
        strobe_t strobe;
        logic [46:0] pa;
        // a function result passed straight to new() arrives as 0 in the simulator, so it goes through locals
        strobe = span_strobe(int'(lo - b), int'(hi - b));
        pa = pa_of(b);
        w = new(writes[s].size(), c, 0, b, pa, strobe);
        w.data = gather((d.src_va + (b - d.dst_va)) & VA_MASK);
        w.first_chunk = -1;
        w.last_chunk = -1;
        image_merge(longint'(w.addr) >> 6, w.data, w.strobe);
        if (data_unchecked) begin
          w.check = 0;
          image_forget(longint'(w.addr) >> 6, w.strobe);
        end
        writes[s].push_back(w);
      end
    end

    // data chunks, cut at the copy's end, 128-byte source and 4 KiB destination boundaries
    offset = 0;
    while (offset < d.length) begin
      longint unsigned sva = d.src_va + offset;
      longint unsigned dva = d.dst_va + offset;
      longint unsigned n = d.length - offset;
      longint unsigned to_src = 128 - (sva & 127);
      longint unsigned to_dst = 4096 - (dva & 4095);
      Chunk k;
      if (to_src < n) n = to_src;
      if (to_dst < n) n = to_dst;
      k = new(chunks[s].size(), c, 0, sva, dva, int'(n));
      k.first_write = c.first_write + int'(((dva & ~64'd63) - (d.dst_va & ~64'd63)) >> 6);
      k.last_write = c.first_write + int'((((dva + n - 1) & ~64'd63) - (d.dst_va & ~64'd63)) >> 6);
      k.beats = int'(((sva + n - 1) >> 6) - (sva >> 6)) + 1;
      k.read_beats = k.beats;
      for (int wi = k.first_write; wi <= k.last_write; wi++) begin
        if (writes[s][wi].first_chunk < 0) writes[s][wi].first_chunk = k.seq;
        writes[s][wi].last_chunk = k.seq;
      end
      chunks[s].push_back(k);
      unfreed_chunks++;
      offset += n;
    end
    for (int ci = c.first_chunk + 1; ci < chunks[s].size(); ci++) share_beat(chunks[s][ci - 1], chunks[s][ci]);

    // release chunk and its write
    if (d.semaphore) begin
      longint unsigned sem = d.sem_va & ~64'd7;
      logic [46:0] sem_pa = pa_of(sem);
      Write w;
      Chunk k;
      strobe_t strobe;
      logic [46:0] block_pa;
      strobe = 64'hFF << (8 * int'(sem_pa[5:3]));
      block_pa = {sem_pa[46:6], 6'd0};
      w = new(writes[s].size(), c, 1, sem & ~64'd63, block_pa, strobe);
      k = new(chunks[s].size(), c, 1, sem, sem, 0);
      k.first_write = w.seq;
      k.last_write = w.seq;
      w.first_chunk = k.seq;
      w.last_chunk = k.seq;
      writes[s].push_back(w);
      chunks[s].push_back(k);
      unfreed_chunks++;
    end

    c.last_chunk = chunks[s].size() - 1;
    c.last_write = writes[s].size() - 1;
    c.unfreed = c.last_chunk - c.first_chunk + 1;
    if (copies_with_tags[s] == 0) work_from[s] = cyc + 6;
    copies_with_tags[s]++;
    c.index = copies[s].size();
    chunks[s][c.first_chunk].is_first = 1;
    chunks[s][c.last_chunk].is_last = 1;
    copies[s].push_back(c);
    copies_open++;
    copies_unreleased++;
    slots_taken++;
  endfunction

  // Where a destination page boundary falls inside a source beat, one of the two chunks
  // reads it (AXI4 manager): the later one if the copy starts in that beat and the beat
  // is in bank 1, or if the copy ends in it, and the earlier one otherwise
  function void share_beat(Chunk first, Chunk second);
    longint unsigned beat = second.src_va >> 6;
    longint unsigned copy_first = first.copy.desc.src_va >> 6;
    longint unsigned copy_last = (first.copy.desc.src_va + first.copy.desc.length - 1) >> 6;
    if (((first.src_va + first.length - 1) >> 6) != beat) return;
    first.shares_last = second;
    second.shares_first = first;
    if ((copy_first == beat && beat[0]) || copy_last == beat) first.read_beats--;
    else begin
      second.read_first = 1;
      second.read_beats--;
    end
  endfunction

  // ---------------------------------------------------------------- translation

  function int min_held(int s, longint from_cycle);
    int m = held[s];
    for (int h = 0; h < HELD_HISTORY; h++)
      if (held_hist_cycle[h] >= from_cycle && held_hist[s][h] < m) m = held_hist[s][h];
    return m;
  endfunction

  function Chunk on_mmu_req(int tag, int stream, longint unsigned src, longint unsigned dst, longint cyc);
    Chunk c = tag_chunk[tag];
    Chunk n;
    localparam int SHARE_SLACK = 16;
    note(tag, $sformatf("request stream %0d src_va 0x%0h dst_va 0x%0h", stream, src, dst));

    if (c != null && tag_state[tag] == TAG_REPLAY) begin
      if (stream != c.stream || src != c.src_va || dst != c.dst_va)
        fail($sformatf("replayed request of tag %0d carries stream %0d src_va 0x%0h dst_va 0x%0h, expected %s",
                       tag, stream, src, dst, c.name()));
      tag_state[tag] = TAG_AT_MMU;
      c.request_cycle = cyc;
      at_mmu_requests[c.stream]++;
      note_request_busy(cyc);
      return c;
    end
    if (c != null) if (!c.tag_free) begin
      Write w = writes[c.stream][c.last_write];
      Chunk oldest = chunks[c.stream][retire_ptr[c.stream]];
      if (c.record_due)
        fail($sformatf("request on tag %0d (stream %0d) before the error record of %s (read error %0d, write error %0d on write %0d, writes %0d to %0d) was sent",
                       tag, stream, c.name(), c.read_error, c.write_error, c.write_error_seq, c.first_write, c.last_write));
      else
      fail($sformatf("request on tag %0d (stream %0d) while the tag still holds %s, state %s; the write of its last byte, %s, has AW %0d W %0d B %0d (cycles %0d %0d %0d); oldest unretired: %s, state %s, last write %0d%s",
                     tag, stream, c.name(), tag_state[tag].name(), w.name(), w.aw_seen, w.w_seen, w.b_seen,
                     w.aw_cycle, w.w_cycle, w.b_cycle, oldest.name(),
                     oldest.tag >= 0 ? tag_state[oldest.tag].name() : "not requested", oldest.last_write,
                     writes[c.stream][oldest.last_write].b_seen ? " with B" : " without B"));
      return null;
    end
    if (stream >= NUM_STREAMS) begin
      fail($sformatf("request on tag %0d for stream %0d", tag, stream));
      return null;
    end
    if (next_request[stream] >= chunks[stream].size()) begin
      fail($sformatf("request on tag %0d for stream %0d (src_va 0x%0h dst_va 0x%0h) with no chunk left to translate",
                     tag, stream, src, dst));
      return null;
    end
    n = chunks[stream][next_request[stream]];
    if (src != n.src_va || dst != n.dst_va)
      fail($sformatf("request on tag %0d: src_va 0x%0h dst_va 0x%0h, expected next %s", tag, src, dst, n.name()));

    // fence: the copy's first request waits for every earlier copy of the stream
    if (n.is_first && n.copy.desc.fence) begin
      if (copy_retire_ptr[stream] < n.copy.index)
        fail($sformatf("fenced copy %0d of stream %0d requested before copy %0d retired", n.copy.id, stream,
                       copies[stream][copy_retire_ptr[stream]].id));
      else if (n.copy.index > 0 && copies[stream][n.copy.index - 1].retire_cycle >= cyc)
        fail($sformatf("fenced copy %0d requested in the cycle copy %0d retired", n.copy.id,
                       copies[stream][n.copy.index - 1].id));
    end

    // TAG_SHARE: no new tag for a faulted stream at or above its share
    if (tag_share_check && fault_since[stream] >= 0 && fault_since[stream] <= cyc - SHARE_SLACK &&
        tag_share_settled <= cyc - SHARE_SLACK) begin
      int share = tag_share_value < 2 ? 2 : tag_share_value;
      int m = min_held(stream, cyc - SHARE_SLACK);
      if (m >= share)
        fail($sformatf("stream %0d with a pending fault took tag %0d while holding at least %0d tags (TAG_SHARE %0d)",
                       stream, tag, m, share));
    end

    check_reserve(stream, tag, cyc);

    n.tag = tag;
    n.request_cycle = cyc;
    tag_chunk[tag] = n;
    tag_state[tag] = TAG_AT_MMU;
    next_request[stream]++;
    held[stream]++;
    held_total++;
    at_mmu_count[stream]++;
    at_mmu_requests[stream]++;
    if (at_mmu_requests[stream] > at_mmu_requests_max[stream]) at_mmu_requests_max[stream] = at_mmu_requests[stream];
    if (held[stream] > held_max[stream]) held_max[stream] = held[stream];
    if (held_total > held_total_max) held_total_max = held_total;
    if (held[stream] > STREAM_TAG_LIMIT)
      fail($sformatf("stream %0d holds %0d tags, above the limit of %0d", stream, held[stream], STREAM_TAG_LIMIT));
    return n;
  endfunction

  // A stream with work keeps a reserve of 3 less the tags it holds. A tag that
  // a stream took beyond its own reserve must have left the free tags covering
  // every other reserve. The cut that took the tag is not seen, so the take
  // fails only if the rule forbade it in every cycle in which the cut can have
  // been: after the stream's request REQUEST_LAG before this one, since at most
  // five chunks wait for the request port, and within REQUEST_PIPE cycles of the
  // request while the port has been free of stalls and replays for
  // REQUEST_QUIET cycles. The model counts a tag from its request and frees it
  // no later than the block, so its margin is never below the block's.
  function bit has_work(int s, longint cyc);
    return copies_with_tags[s] > 0 && cyc >= work_from[s];
  endfunction

  // mmu_req_valid high with mmu_req_ready low, or a replayed request
  function void note_request_busy(longint cyc);
    request_busy_cycle = cyc;
  endfunction

  function void check_reserve(int stream, int tag, longint cyc);
    localparam int REQUEST_LAG = 7;
    localparam int REQUEST_PIPE = 16;
    localparam int REQUEST_QUIET = 64;
    longint from = request_cycles[stream].size() >= REQUEST_LAG ? request_cycles[stream][0] : -1;
    request_cycles[stream].push_back(cyc);
    if (request_cycles[stream].size() > REQUEST_LAG) void'(request_cycles[stream].pop_front());
    if (request_busy_cycle < cyc - REQUEST_QUIET && from < cyc - REQUEST_PIPE) from = cyc - REQUEST_PIPE;
    if (from < 0 || cyc - from >= RESERVE_HISTORY - 1) begin
      reserve_unjudged++;
      return;
    end
    reserve_judged++;
    for (longint t = from; t < cyc; t++) begin
      int h = int'(t % RESERVE_HISTORY);
      if (reserve_cycle[h] != t || !reserve_short[h][stream]) return;
    end
    fail($sformatf("stream %0d took tag %0d beyond its reserve, holding at least %0d tags, while the free tags did not cover the reserves of the other streams with work in any cycle from %0d (Tags)",
                   stream, tag, TAG_RESERVE, from));
  endfunction

  function void note_reserves(longint cyc);
    int h = int'(cyc % RESERVE_HISTORY);
    int reserves = 0;
    int own[STREAM_SLOTS];
    for (int s = 0; s < NUM_STREAMS; s++) begin
      own[s] = has_work(s, cyc) && held[s] < TAG_RESERVE ? TAG_RESERVE - held[s] : 0;
      reserves += own[s];
    end
    reserve_cycle[h] = cyc;
    reserve_short[h] = 0;
    for (int s = 0; s < NUM_STREAMS; s++)
      reserve_short[h][s] = held[s] >= TAG_RESERVE && NUM_TAGS - held_total - 1 < reserves - own[s];
  endfunction

  // Returns 1 when the response was taken as the tag's translation
  function bit on_mmu_rsp(int tag, bit fault, logic [7:0] code, longint cyc);
    Chunk c = tag_chunk[tag];
    note(tag, $sformatf("response fault %0d in state %s", fault, tag_state[tag].name()));
    if (tag_state[tag] != TAG_AT_MMU || c == null) begin
      count[CNT_STRAY_RSP]++;
      return 0;
    end
    at_mmu_requests[c.stream]--;
    if (fault) begin
      tag_state[tag] = TAG_FAULT_UNSENT;
      faults_unsent++;
      c.faults++;
      c.fault_code = code;
      c.fault_cycle = cyc;
      if (!c.fault_counted) begin
        c.fault_counted = 1;
        if (fault_count[c.stream] == 0) fault_since[c.stream] = cyc;
        fault_count[c.stream]++;
      end
    end else begin
      tag_state[tag] = TAG_TRANSLATED;
      c.translated = 1;
      c.translate_cycle = cyc;
      at_mmu_count[c.stream]--;
      translated_count[c.stream]++;
      if (c.fault_counted) begin
        c.fault_counted = 0;
        fault_count[c.stream]--;
        if (fault_count[c.stream] == 0) fault_since[c.stream] = -1;
      end
    end
    return 1;
  endfunction

  function bit on_replay(int tag, longint cyc);
    Chunk c = tag_chunk[tag];
    note(tag, $sformatf("replay in state %s", tag_state[tag].name()));
    if (debug_replays)
      $display("replay tag %0d cycle %0d in state %s%s", tag, cyc, tag_state[tag].name(),
               c != null ? $sformatf(", record at %0d", c.record_cycle) : "");
    if (tag_state[tag] == TAG_FAULT_SENT) if (c.record_cycle < cyc) begin
      tag_state[tag] = TAG_REPLAY;
      c.in_replay = 1;
      count[CNT_REPLAYS]++;
      replays_since_reset++;
      return 1;
    end
    count[CNT_REPLAY_DROPS]++;
    return 0;
  endfunction

  function void release_tag(Chunk c, longint cyc);
    note(c.tag, $sformatf("free after %s", c.name()));
    c.tag_free = 1;
    c.tag_free_cycle = cyc;
    tag_state[c.tag] = TAG_FREE;
    held[c.stream]--;
    held_total--;
    unfreed_chunks--;
    c.copy.unfreed--;
    if (c.copy.unfreed == 0) begin
      c.copy.tags_released = 1;
      copies_with_tags[c.stream]--;
      copies_unreleased--;
      slots_freed++;
    end
  endfunction

  function void on_record(logic [127:0] r, longint cyc);
    int kind = int'(r[1:0]);
    int tag = int'(r[9:2]);
    int stream = int'(r[13:10]);
    logic [7:0] code = r[21:14];
    bit is_release = r[22];
    longint unsigned src = 64'(r[71:23]);
    longint unsigned dst = 64'(r[120:72]);
    Chunk c = tag_chunk[tag];
    string what;
    note(tag, $sformatf("record kind %0d", kind));
    what = $sformatf("record kind %0d tag %0d stream %0d code 0x%02h release %0d src_va 0x%0h dst_va 0x%0h",
                            kind, tag, stream, code, is_release, src, dst);

    if (r[127:121] != 0) fail($sformatf("%s: bits 127:121 are 0x%0h", what, r[127:121]));
    if (c == null) begin
      fail($sformatf("%s: the tag has never been used", what));
      return;
    end
    if (tag_state[tag] == TAG_FAULT_UNSENT) begin
      if (kind != 0 || code != c.fault_code)
        fail($sformatf("%s: expected a translation fault record with code 0x%02h for %s", what, c.fault_code, c.name()));
      if (cyc <= c.fault_cycle) fail($sformatf("%s: sent in the cycle of its response", what));
      tag_state[tag] = TAG_FAULT_SENT;
      faults_unsent--;
      c.record_cycle = cyc;
      count[CNT_FAULTS]++;
    end else if (c.record_due && !c.record_sent) begin
      int expect_kind = c.read_error ? 1 : 2;
      bit [3:0] codes = c.read_error ? c.read_codes : (4'b0001 << c.write_first_code);
      if (kind != expect_kind || code[7:2] != 0 || !codes[code[1:0]])
        fail($sformatf("%s: expected kind %0d with one of the responses %b for %s", what, expect_kind, codes, c.name()));
      if (cyc <= c.retire_cycle) fail($sformatf("%s: sent in the cycle its chunk retired", what));
      c.record_sent = 1;
      c.record_cycle = cyc;
      c.record_kind = kind;
      c.record_code = code;
      count[CNT_AXI_ERRORS]++;
      release_tag(c, cyc);
    end else begin
      c.record_kind = kind;
      c.record_code = code;
      fail($sformatf("%s: no record is due for %s (state %s%s; its copy has read error %0d, write error %0d)", what,
                     c.name(), tag_state[tag].name(), c.retired ? ", retired" : "", c.copy.read_error,
                     c.copy.write_error));
      return;
    end
    if (stream != c.stream || is_release != c.is_release || src != c.src_va || dst != c.dst_va)
      fail($sformatf("%s: fields differ from %s", what, c.name()));
  endfunction

  // ---------------------------------------------------------------- reads

  function Chunk on_ar(int id, logic [46:0] addr, int len, longint cyc);
    Chunk c = tag_chunk[id];
    logic [46:0] expect_addr;
    int expect_len;
    note(id, $sformatf("AR addr 0x%0h len %0d", addr, len));
    if (c == null || tag_state[id] != TAG_TRANSLATED) begin
      fail($sformatf("AR on id %0d addr 0x%0h: the tag is not translated (state %s)", id, addr, tag_state[id].name()));
      return null;
    end
    if (c.is_release || c.ar_seen || c.read_beats == 0) begin
      string why = c.read_beats == 0 && !c.is_release ? "; its source beat is shared and read by the chunk on the other side of the page boundary" : "";
      fail($sformatf("AR on id %0d addr 0x%0h len %0d: no read is due for %s%s", id, addr, len, c.name(), why));
      return null;
    end
    if (c.translate_cycle >= cyc) fail($sformatf("AR on id %0d in the cycle of its translation", id));
    expect_addr = pa_of((c.src_va & ~64'd63) + 64 * longint'(c.read_first));
    expect_len = c.read_beats - 1;
    if (addr != expect_addr || len != expect_len)
      fail($sformatf("AR on id %0d: addr 0x%0h len %0d, expected 0x%0h len %0d for %s%s", id, addr, len,
                     expect_addr, expect_len, c.name(), shared_note(c)));
    c.ar_seen = 1;
    c.ar_cycle = cyc;
    return c;
  endfunction

  // bytes of chunk c that land in destination block dst_block
  function void chunk_bytes_in_block(Chunk c, longint unsigned dst_block, output longint unsigned lo,
                                     output longint unsigned hi);
    lo = (c.dst_va > dst_block) ? c.dst_va : dst_block;
    hi = (c.dst_va + c.length - 1 < dst_block + 63) ? c.dst_va + c.length - 1 : dst_block + 63;
  endfunction

  function void forget_chunk_data(Chunk c);
    for (int wi = c.first_write; wi <= c.last_write; wi++) begin
      Write w = writes[c.stream][wi];
      longint unsigned lo, hi;
      strobe_t m;
      chunk_bytes_in_block(c, w.dst_va, lo, hi);
      m = span_strobe(int'(lo - w.dst_va), int'(hi - w.dst_va));
      w.check &= ~m;
      image_forget(longint'(w.addr) >> 6, m);
    end
  endfunction

  function string shared_note(Chunk c);
    if (c.shares_first != null && c.read_first == 1)
      return "; its first source beat is read by the chunk before it";
    if (c.shares_last != null && c.read_beats < c.beats)
      return "; its last source beat is read by the chunk after it";
    if (c.shares_first != null || c.shares_last != null)
      return "; it reads the source beat that it shares across a destination page boundary";
    return "";
  endfunction

  // bytes of chunk c that come from its source beat b
  function void forget_beat_data(Chunk c, int b);
    longint unsigned beat_lo = ((c.src_va >> 6) + longint'(b)) << 6;
    longint unsigned src_lo = beat_lo > c.src_va ? beat_lo : c.src_va;
    longint unsigned src_hi = (beat_lo + 63 < c.src_va + c.length - 1) ? beat_lo + 63 : c.src_va + c.length - 1;
    for (int wi = c.first_write; wi <= c.last_write; wi++) begin
      Write w = writes[c.stream][wi];
      longint unsigned lo, hi;
      chunk_bytes_in_block(c, w.dst_va, lo, hi);
      if (lo < c.dst_va + (src_lo - c.src_va)) lo = c.dst_va + (src_lo - c.src_va);
      if (hi > c.dst_va + (src_hi - c.src_va)) hi = c.dst_va + (src_hi - c.src_va);
      if (lo <= hi) begin
        strobe_t m = span_strobe(int'(lo - w.dst_va), int'(hi - w.dst_va));
        w.check &= ~m;
        image_forget(longint'(w.addr) >> 6, m);
      end
    end
  endfunction

  // Source beat b of chunk c is present, from its own read or from the neighbour's
  function void beat_present(Chunk c, int b, logic [1:0] resp, bit own, longint cyc);
    // a beat read twice has already failed its AR and counts once
    if (c.beat_cycle[b] >= 0) return;
    c.beat_cycle[b] = cyc;
    c.beats_present++;
    if (resp != 0) begin
      if (own) begin
        c.read_codes[resp] = 1;
        if (!c.read_error) begin
          c.read_error = 1;
          c.copy.read_error = 1;
          forget_chunk_data(c);
        end
      end else
        forget_beat_data(c, b);
    end
    if (c.beats_present == c.beats) begin
      c.r_done_cycle = cyc;
      note_data_done(c, cyc);
    end
  endfunction

  // Beat `beat` of chunk c's own read. A shared beat is also present for the neighbour,
  // the earlier chunk first.
  function void on_r(Chunk c, int beat, logic [1:0] resp, bit last, longint cyc);
    int b = c.read_first + beat;
    note(c.tag, $sformatf("R beat %0d resp %0d", beat, resp));
    c.beats_seen++;
    if (b >= c.beats) begin
      fail($sformatf("R beat %0d of %s, which reads %0d beats", beat, c.name(), c.read_beats));
      return;
    end
    if (b == 0 && c.shares_first != null && c.read_first == 0)
      beat_present(c.shares_first, c.shares_first.beats - 1, resp, 0, cyc);
    beat_present(c, b, resp, 1, cyc);
    if (b == c.beats - 1 && c.shares_last != null && c.read_first + c.read_beats == c.beats)
      beat_present(c.shares_last, 0, resp, 0, cyc);
  endfunction

  // Head rule, data part: every earlier chunk of the stream had all its data at least
  // 3 cycles before this chunk's last beat. Release chunks carry no data.
  function void note_data_done(Chunk c, longint cyc);
    int s = c.stream;
    c.completed_last = data_prefix[s] == c.seq && data_prefix_done[s] <= cyc - 3;
    while (data_prefix[s] < chunks[s].size()) begin
      Chunk e = chunks[s][data_prefix[s]];
      if (!e.is_release) begin
        if (e.r_done_cycle < 0) break;
        if (e.r_done_cycle > data_prefix_done[s]) data_prefix_done[s] = e.r_done_cycle;
      end
      data_prefix[s]++;
    end
  endfunction

  // ---------------------------------------------------------------- writes

  function void on_aw(int id, logic [46:0] addr, longint cyc);
    Write w;
    aw_count++;
    if (int'(aw_count - w_count) > aw_lead_max) aw_lead_max = int'(aw_count - w_count);
    if (aw_count - w_count > 72)
      fail($sformatf("AW leads W by %0d beats, more than 72", aw_count - w_count));
    if (id >= NUM_STREAMS || next_aw[id] >= writes[id].size()) begin
      fail($sformatf("AW id %0d addr 0x%0h: no write is expected on that stream", id, addr));
      return;
    end
    w = writes[id][next_aw[id]];
    next_aw[id]++;
    if (addr != w.addr)
      fail($sformatf("AW id %0d addr 0x%0h, expected %s", id, addr, w.name()));
    w.aw_seen = 1;
    w.aw_cycle = cyc;
    if (w.is_release) check_release_order(w, cyc, "AW");
    if (w_early_data.size() > 0) begin
      block_t d;
      strobe_t s;
      longint wc;
      d = w_early_data.pop_front();
      s = w_early_strobe.pop_front();
      wc = w_early_cycle.pop_front();
      check_w(w, d, s, wc);
    end else
      aw_waiting.push_back(w);
  endfunction

  function void on_w(block_t data, strobe_t strobe, longint cyc);
    w_count++;
    if (aw_waiting.size() > 0) begin
      Write w;
      w = aw_waiting.pop_front();
      check_w(w, data, strobe, cyc);
    end else begin
      w_early_data.push_back(data);
      w_early_strobe.push_back(strobe);
      w_early_cycle.push_back(cyc);
    end
  endfunction

  function void check_release_order(Write w, longint cyc, string channel);
    Copy c = w.copy;
    for (int i = c.first_write; i < w.seq; i++) begin
      Write d = writes[w.stream][i];
      if (!d.b_seen || d.b_cycle >= cyc) begin
        fail($sformatf("release %s of copy %0d (stream %0d) issued before the B of its %s", channel, c.id, w.stream,
                       d.name()));
        return;
      end
    end
  endfunction

  // The first write with bytes of chunk c's last source beat
  function int last_beat_write(Chunk c);
    longint unsigned beat_start = ((c.src_va + c.length - 1) >> 6) << 6;
    longint unsigned first = beat_start > c.src_va ? beat_start : c.src_va;
    longint unsigned dst = c.dst_va + (first - c.src_va);
    return c.first_write + int'(((dst & ~64'd63) - (c.dst_va & ~64'd63)) >> 6);
  endfunction

  function bit starts_page(Chunk k);
    return k.is_release || k.is_first || (k.dst_va & 64'hFFF) == 0;
  endfunction

  // The last cycle in which chunk n's translation response can take effect: 4
  // cycles after its handshake, plus every cycle in which it or a response
  // ahead of it may wait. AR and fault waits come from the ports. The chunk
  // table read that a page-start response waits for is not seen there, and
  // each page-start chunk that might still be granted its first operation
  // counts for one cycle. -1 when the history no longer covers the span.
  function longint response_effect(Chunk n);
    longint h = n.translate_cycle;
    longint e = h + 4;
    int table_reads = 0;
    longint waits;
    for (int s = 0; s < NUM_STREAMS; s++)
      for (int i = retire_ptr[s]; i < next_request[s]; i++) begin
        Chunk k = chunks[s][i];
        Write w;
        if (k == n || !starts_page(k) || k.translate_cycle < 0) continue;
        w = writes[s][k.first_write];
        if (!w.w_seen || w.w_cycle > h) table_reads++;
      end
    do begin
      waits = table_reads;
      for (longint t = h; t < e; t++) begin
        int i = int'(t % RESPONSE_HISTORY);
        if (response_wait_cycle[i] != t) return -1;
        if (response_wait[i]) waits++;
      end
      if (h + 4 + waits == e) break;
      e = h + 4 + waits;
    end while (1);
    return e;
  endfunction

  // The next chunk, where a destination page boundary splits c's last source beat and
  // that beat has bit 6 set, or null
  function Chunk split_partner(Chunk c);
    Chunk n;
    longint unsigned beat = (c.src_va + c.length - 1) >> 6;
    if (c.seq + 1 >= chunks[c.stream].size()) return null;
    n = chunks[c.stream][c.seq + 1];
    if (n.is_release || n.copy != c.copy || (n.src_va >> 6) != beat || !beat[0]) return null;
    return n;
  endfunction

  // Why the 9-cycle bound does not apply to chunk c, whose first write with bytes of
  // its last beat is w, or "" where it does; extra counts the later source beats that
  // the block also needs, present before c's last beat
  function string latency_exemption(Chunk c, Write w, output int extra);
    int s = c.stream;
    extra = 0;
    if (!c.completed_last) return "an earlier chunk's data came within 3 cycles of its last beat";
    if (c.first_write > 0) begin
      Write e = writes[s][c.first_write - 1];
      if (!e.w_seen || e.w_cycle > c.r_done_cycle + 1) return "an earlier write left W after the cycle after its last beat";
    end
    for (int ci = c.seq + 1; ci <= w.last_chunk; ci++) begin
      Chunk k = chunks[s][ci];
      longint unsigned lo, hi;
      int b0, b1;
      chunk_bytes_in_block(k, w.dst_va, lo, hi);
      b0 = int'(((k.src_va + (lo - k.dst_va)) >> 6) - (k.src_va >> 6));
      b1 = int'(((k.src_va + (hi - k.dst_va)) >> 6) - (k.src_va >> 6));
      for (int b = b0; b <= b1; b++)
        if (k.beat_cycle[b] < 0 || k.beat_cycle[b] > c.r_done_cycle) return "its write needs a later source beat that came after its last beat";
        else extra++;
    end
    if (write_stall_cycle >= c.r_done_cycle) return "AWREADY or WREADY held a write back";
    if (other_ready_cycle[s] >= c.r_done_cycle) return "another stream had a write ready";
    return "";
  endfunction

  // R to W of a chunk at the head of its stream (Rates and latencies): its first write
  // with bytes of its last beat, from that beat's R handshake. Where c reads a split
  // bank 1 beat, the block that ends the page counts from the later of that handshake
  // and the cycle in which the next chunk's translation response takes effect.
  function void judge_latency(Chunk c, Write w, longint wcyc);
    longint start = c.r_done_cycle;
    Chunk n = split_partner(c);
    bit effect_later = 0;
    int extra;
    int over;
    string why;
    if (n != null && c.shares_last == n && c.read_first + c.read_beats == c.beats) begin
      longint effect;
      if (n.translate_cycle < 0 || n.translate_cycle >= wcyc) begin
        c.latency_note = "its W came before the next chunk's translation response";
        return;
      end
      effect = response_effect(n);
      if (effect < 0) begin
        c.latency_note = "the next chunk's translation response lies beyond the wait history";
        if (latency_unjudged.exists(c.latency_note)) latency_unjudged[c.latency_note]++;
        else latency_unjudged[c.latency_note] = 1;
        return;
      end
      if (effect > start) begin
        start = effect;
        effect_later = 1;
      end
    end
    why = latency_exemption(c, w, extra);
    c.latency_note = why;
    if (why != "") begin
      if (latency_unjudged.exists(why)) latency_unjudged[why]++;
      else latency_unjudged[why] = 1;
      return;
    end
    c.w_latency = int'(wcyc - start);
    c.latency_start = start;
    c.w_extra = extra;
    over = c.w_latency - extra;
    latency_count++;
    latency_sum += over;
    if (over > latency_max) latency_max = over;
    if (latency_limit > 0 && over > latency_limit) begin
      string from = $sformatf("the R beat at cycle %0d that completed", start);
      string allowed = "";
      if (effect_later)
        from = $sformatf("cycle %0d, the last in which the translation response of %s (handshake at cycle %0d) can take effect, later than the split beat that ends",
                         start, n.name(), n.translate_cycle);
      if (extra > 0) allowed = $sformatf(", plus %0d for later source beats already present", extra);
      fail($sformatf("%s: W %0d cycles after %s %s (limit %0d%s)", w.name(), c.w_latency, from, c.name(),
                     latency_limit, allowed));
    end
  endfunction

  function void check_w(Write w, block_t data, strobe_t strobe, longint wcyc);
    block_t m;
    w.w_seen = 1;
    while (next_w[w.stream] < writes[w.stream].size() && writes[w.stream][next_w[w.stream]].w_seen) next_w[w.stream]++;
    w.w_cycle = wcyc;
    if (strobe != w.strobe)
      fail($sformatf("W strobe 0x%016h, expected %s", strobe, w.name()));
    if (w.is_release) begin
      logic [63:0] lane;
      int k = 0;
      check_release_order(w, wcyc, "W");
      lane = {24'd0, 6'd0, w.copy.write_error, w.copy.read_error, w.copy.desc.payload};
      for (int i = 0; i < 8; i++) if (w.strobe[8*i]) k = i;
      w.data = '0;
      w.data[64*k +: 64] = lane;
      image_merge(longint'(w.addr) >> 6, w.data, w.strobe);
    end else begin
      // every byte must come from a beat that has already arrived
      for (int ci = w.first_chunk; ci <= w.last_chunk; ci++) begin
        Chunk c = chunks[w.stream][ci];
        longint unsigned lo, hi;
        int b0, b1;
        chunk_bytes_in_block(c, w.dst_va, lo, hi);
        b0 = int'(((c.src_va + (lo - c.dst_va)) >> 6) - (c.src_va >> 6));
        b1 = int'(((c.src_va + (hi - c.dst_va)) >> 6) - (c.src_va >> 6));
        for (int b = b0; b <= b1; b++)
          if (c.beat_cycle[b] < 0 || c.beat_cycle[b] >= wcyc)
            fail($sformatf("%s issued before beat %0d of its %s arrived", w.name(), b, c.name()));
        if (last_beat_write(c) == w.seq && c.r_done_cycle >= 0 && c.r_done_cycle < wcyc) judge_latency(c, w, wcyc);
      end
    end
    m = byte_mask(w.strobe & strobe & w.check);
    if (((data ^ w.data) & m) != 0) begin
      int bad = 0;
      for (int i = 63; i >= 0; i--) if (m[8*i] && data[8*i +: 8] != w.data[8*i +: 8]) bad = i;
      fail($sformatf("W data of %s: byte %0d is 0x%02h, expected 0x%02h", w.name(), bad, data[8*bad +: 8],
                     w.data[8*bad +: 8]));
    end
  endfunction

  function void on_b(int id, logic [1:0] resp, longint cyc);
    Write w;
    if (id >= NUM_STREAMS || next_b[id] >= next_aw[id]) begin
      fail($sformatf("B on id %0d with no write outstanding", id));
      return;
    end
    w = writes[id][next_b[id]];
    next_b[id]++;
    if (resp != 0 && (debug_replays || debug_copies))
      $display("B error %0d cycle %0d on %s, chunks %0d to %0d", resp, cyc, w.name(), w.first_chunk, w.last_chunk);
    w.b_seen = 1;
    w.b_cycle = cyc;
    w.bresp = resp;
    if (resp != 0) begin
      // every chunk with bytes in the failed write has lost them
      for (int ci = w.first_chunk; ci <= w.last_chunk; ci++) begin
        Chunk c = chunks[id][ci];
        if (!c.write_error) begin
          c.write_error_seq = w.seq;
          c.write_first_code = resp;
        end
        c.write_error = 1;
        c.write_codes[resp] = 1;
      end
      if (!w.is_release) w.copy.write_error = 1;
    end
    advance_retire(id, cyc);
  endfunction

  function void advance_retire(int s, longint cyc);
    while (retire_ptr[s] < chunks[s].size()) begin
      Chunk c = chunks[s][retire_ptr[s]];
      if (!writes[s][c.last_write].b_seen) break;
      if (!c.translated || (!c.is_release && c.beats_present != c.beats))
        fail($sformatf("%s written before it was translated and read", c.name()));
      c.retired = 1;
      c.retire_cycle = cyc;
      if (c.read_error || c.write_error) c.record_due = 1;
      if (c.is_last) begin
        c.copy.retired = 1;
        c.copy.retire_cycle = cyc;
        copies_open--;
        count[CNT_COPIES]++;
        copy_retire_ptr[s]++;
      end
      if (!c.record_due) release_tag(c, cyc);
      retire_ptr[s]++;
    end
  endfunction

  // ---------------------------------------------------------------- resets

  // Everything in flight is lost; retired copies keep their bytes
  function void core_reset();
    for (int s = 0; s < NUM_STREAMS; s++)
      foreach (copies[s][i]) begin
        Copy c = copies[s][i];
        if (!c.retired)
          for (int wi = c.first_write; wi <= c.last_write; wi++)
            image_forget(longint'(writes[s][wi].addr) >> 6, writes[s][wi].strobe);
      end
    clear_state();
  endfunction

  // ---------------------------------------------------------------- per cycle

  // A response waits while five ARs are held, which happens only while
  // axi_arready holds an AR back and for one cycle after, and while four
  // translation faults are queued for their records
  function void note_response_wait(longint cyc, bit ar_held);
    int h = int'(cyc % RESPONSE_HISTORY);
    response_wait_cycle[h] = cyc;
    response_wait[h] = ar_held || ar_held_last || faults_unsent >= 4;
    ar_held_last = ar_held;
  endfunction

  function void end_cycle(longint cyc, bit in_reset);
    int h = int'(cyc % HISTORY);
    int hh = int'(cyc % HELD_HISTORY);
    hist_cycle[h] = cyc;
    hist_reset[h] = in_reset;
    for (int i = 0; i < CNT_NUM; i++) hist_count[h][i] = count[i];
    hist_fault[h] = 0;
    hist_mmu_must[h] = 0;
    hist_mmu_may[h] = 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      hist_fault[h][s] = fault_count[s] > 0;
      hist_mmu_must[h][s] = at_mmu_count[s] > 0;
      hist_mmu_may[h][s] = at_mmu_count[s] > 0 || translated_count[s] < chunks[s].size();
      held_hist[s][hh] = held[s];
    end
    note_ready_streams(cyc);
    note_reserves(cyc);
    held_hist_cycle[hh] = cyc;
    hist_tags_lb[h] = held_total;
    hist_tags_ub[h] = unfreed_chunks > NUM_TAGS ? NUM_TAGS : unfreed_chunks;
    hist_slots_lb[h] = copies_open;
    hist_slots_ub[h] = copies_unreleased;
    hist_slots_freed[h] = slots_freed;
  endfunction

  // Check a status or counter value read on the ring. The value was taken by the core at
  // some cycle in [first, last]; a window that touches a core reset is not judged.
  function void check_snapshot(logic [7:0] addr, logic [31:0] value, longint first, longint last);
    longint lo_count, hi_count;
    logic [15:0] must, may;
    int lo, hi;
    string what = $sformatf("ring read of 0x%02h = 0x%0h (core cycles %0d to %0d)", addr, value, first, last);
    if (first < 0 || last - first >= HISTORY - 2) return;
    for (longint c = first; c <= last; c++) begin
      int h = int'(c % HISTORY);
      if (hist_cycle[h] != c || hist_reset[h]) return;
    end
    case (addr)
      REG_COUNT_COPIES, REG_COUNT_FAULTS, REG_COUNT_REPLAYS, REG_COUNT_REPLAY_DROPS, REG_COUNT_AXI_ERRORS,
      REG_COUNT_STRAY_RSP, REG_COUNT_BAD_DESC: begin
        int k = int'(addr - 8'h20);
        lo_count = hist_count[int'(first % HISTORY)][k];
        hi_count = hist_count[int'(last % HISTORY)][k];
        if (longint'(value) < lo_count || longint'(value) > hi_count)
          fail($sformatf("%s: expected %0d to %0d", what, lo_count, hi_count));
      end
      REG_COUNT_REPLAY_WAIT: begin
        if (hist_count[int'(last % HISTORY)][CNT_REPLAYS] == 0 && replays_since_reset == 0 && value != 0)
          fail($sformatf("%s: no replay has been accepted since reset", what));
      end
      REG_STREAM_FAULT, REG_STREAM_AT_MMU: begin
        must = 16'hFFFF;
        may = 0;
        for (longint c = first; c <= last; c++) begin
          int h = int'(c % HISTORY);
          if (addr == REG_STREAM_FAULT) begin
            must &= hist_fault[h];
            may |= hist_fault[h];
          end else begin
            must &= hist_mmu_must[h];
            may |= hist_mmu_may[h];
          end
        end
        if ((value[15:0] & must) != must || (value & ~32'(may)) != 0)
          fail($sformatf("%s: bits that must be set 0x%0h, bits that may be set 0x%0h", what, must, may));
      end
      REG_TAGS_FREE, REG_SLOTS_FREE: begin
        lo = NUM_TAGS;
        hi = 0;
        for (longint c = first; c <= last; c++) begin
          int h = int'(c % HISTORY);
          int l = addr == REG_TAGS_FREE ? NUM_TAGS - hist_tags_ub[h] : NUM_SLOTS - hist_slots_ub[h];
          int u = addr == REG_TAGS_FREE ? NUM_TAGS - hist_tags_lb[h] : NUM_SLOTS - hist_slots_lb[h];
          if (l < lo) lo = l;
          if (u > hi) hi = u;
        end
        if (int'(value) < lo || int'(value) > hi) fail($sformatf("%s: expected %0d to %0d", what, lo, hi));
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------- end of run

  function bit idle();
    if (aw_waiting.size() != 0 || w_early_data.size() != 0) return 0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (retire_ptr[s] != chunks[s].size() || next_aw[s] != writes[s].size()) return 0;
      if (next_b[s] != writes[s].size()) return 0;
    end
    for (int t = 0; t < NUM_TAGS; t++) if (tag_state[t] != TAG_FREE) return 0;
    return 1;
  endfunction

  function int tags_held();
    return held_total;
  endfunction

  // Cycle from which the next W of stream s has had everything it needs: its source
  // beats, or for a release the B of every earlier write of its copy. Negative if not yet.
  function longint next_write_ready(int s);
    Write w;
    longint since = -1;
    if (next_w[s] >= writes[s].size()) return -1;
    w = writes[s][next_w[s]];
    if (w.is_release) begin
      since = 0;
      for (int i = w.copy.first_write; i < w.seq && since >= 0; i++)
        if (!writes[s][i].b_seen) since = -1;
        else if (writes[s][i].b_cycle > since) since = writes[s][i].b_cycle;
      return since;
    end
    for (int ci = w.first_chunk; ci <= w.last_chunk; ci++) begin
      Chunk c = chunks[s][ci];
      longint unsigned lo, hi;
      int b0, b1;
      chunk_bytes_in_block(c, w.dst_va, lo, hi);
      b0 = int'(((c.src_va + (lo - c.dst_va)) >> 6) - (c.src_va >> 6));
      b1 = int'(((c.src_va + (hi - c.dst_va)) >> 6) - (c.src_va >> 6));
      for (int b = b0; b <= b1; b++)
        if (c.beat_cycle[b] < 0) return -1;
        else if (c.beat_cycle[b] > since) since = c.beat_cycle[b];
    end
    return since;
  endfunction

  // streams with a write ready, for the latency bound
  function void note_ready_streams(longint cyc);
    int ready = 0;
    int only = -1;
    for (int s = 0; s < NUM_STREAMS; s++)
      if (next_write_ready(s) >= 0) begin
        ready++;
        only = s;
      end
    for (int s = 0; s < NUM_STREAMS; s++)
      if (ready > 1 || (ready == 1 && only != s)) other_ready_cycle[s] = cyc;
  endfunction

  function void on_write_stall(longint cyc);
    write_stall_cycle = cyc;
  endfunction

  // Cycles for which the longest-waiting next W of any stream has been ready, or -1
  function longint longest_waiting_write(longint cyc);
    longint longest = -1;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      longint since = next_write_ready(s);
      if (since >= 0 && cyc - since > longest) longest = cyc - since;
    end
    return longest;
  endfunction

  function string waiting_writes(longint cyc);
    string text = "";
    for (int s = 0; s < NUM_STREAMS; s++) begin
      longint since = next_write_ready(s);
      if (next_w[s] >= writes[s].size()) continue;
      text = {text, $sformatf("; stream %0d %s %0d %s", s, writes[s][next_w[s]].is_release ? "release write" : "write",
                              next_w[s], since >= 0 ? $sformatf("ready for %0d cycles", cyc - since) : "not ready")};
    end
    return text;
  endfunction

  function int open_copies();
    return copies_open;
  endfunction

  // Slots that have been free since the end of cycle cyc - age at least: those freed by
  // then and not taken again since. Returns -1 where the history does not reach back.
  function int slots_free_since(longint cyc, int age);
    int h = int'((cyc - age) % HISTORY);
    if (cyc < age || hist_cycle[h] != cyc - age || hist_reset[h]) return -1;
    return NUM_SLOTS - int'(slots_taken - hist_slots_freed[h]);
  endfunction

  function bit stream_idle(int s);
    return retire_ptr[s] == chunks[s].size();
  endfunction

  function int copies_done(int s);
    return copy_retire_ptr[s];
  endfunction

  function void report_outstanding();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (retire_ptr[s] != chunks[s].size()) begin
        Chunk c = chunks[s][retire_ptr[s]];
        $display("  stream %0d: %0d of %0d chunks retired, %0d requested, %0d AWs of %0d, %0d Bs; oldest %s state %s%s",
                 s, retire_ptr[s], chunks[s].size(), next_request[s], next_aw[s], writes[s].size(), next_b[s],
                 c.name(), c.tag >= 0 ? tag_state[c.tag].name() : "not requested",
                 c.ar_seen ? $sformatf(", %0d of %0d beats read, %0d of %0d present", c.beats_seen, c.read_beats,
                                       c.beats_present, c.beats) : "");
      end
    end
    for (int t = 0; t < NUM_TAGS; t++)
      if (tag_state[t] != TAG_FREE && tag_state[t] != TAG_TRANSLATED && tag_state[t] != TAG_AT_MMU)
        $display("  tag %0d: %s", t, tag_state[t].name());
    for (int t = 0; t < NUM_TAGS; t++)
      if (tag_chunk[t] != null) if (tag_chunk[t].record_due && !tag_chunk[t].record_sent)
        $display("  tag %0d: error record not sent for %s", t, tag_chunk[t].name());
    if (aw_waiting.size() != 0 || w_early_data.size() != 0)
      $display("  %0d AWs wait for W, %0d W beats wait for AW", aw_waiting.size(), w_early_data.size());
  endfunction
endclass
