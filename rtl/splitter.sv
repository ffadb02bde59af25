// Splitter: picks one eligible stream a cycle, round-robin, cuts its next chunk
// and gives it a tag. Eligibility is a register, prepared from flops for a take
// in this cycle and for none: a cursor with a chunk ready, the tag reserve and
// share rules, the fence and room in the translation queue. In the cycle after
// the pick the chunk is read from the picked cursor and written to the tag
// table, the chunk table and the translation queue, and the one adder set of
// the cut stage advances the cursor, so a stream is picked at most once every
// three cycles.
module splitter #(
  parameter int NUM_STREAMS = 6
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // copies from the intake
  input  logic [NUM_STREAMS-1:0]      queue_busy,
  output logic                        desc_read_valid,
  output logic [3:0]                  desc_read_stream,
  input  logic                        desc_read_ready,
  input  logic                        desc_read_done,
  input  logic [7:0]                  desc_read_slot,
  input  logic [255:0]                desc_read_data,

  // control from the ring
  input  logic                        hold_on_miss_ring,
  input  logic [8:0]                  tag_share,

  // translation state
  input  logic [NUM_STREAMS-1:0]      stream_fault,
  input  logic                        translated_valid,
  input  logic [3:0]                  translated_stream,
  input  logic [2:0]                  request_queue_count,
  input  logic                        request_read_pending,

  // tags coming back
  input  logic [1:0]                  free_valid,
  input  logic [1:0][7:0]             free_tag,
  input  logic [1:0][3:0]             free_stream,
  input  logic                        retire_valid,
  input  logic [3:0]                  retire_stream,
  input  logic [7:0]                  retire_tag,
  input  logic                        handoff_valid,
  input  logic [3:0]                  handoff_stream,

  // started copies
  output logic [NUM_STREAMS-1:0]      copy_avail,
  output logic [NUM_STREAMS-1:0][7:0] copy_slot,
  input  logic                        copy_take,
  input  logic [3:0]                  copy_take_stream,
  input  logic                        copy_done_valid,
  input  logic [3:0]                  copy_done_stream,
  output logic                        slot_free_valid,
  output logic [7:0]                  slot_free,

  // cut chunk
  output logic                        cut_valid,
  output logic [7:0]                  cut_tag,
  output logic [3:0]                  cut_stream,
  output logic [48:0]                 cut_src,
  output logic [48:0]                 cut_dst,
  output logic [7:0]                  cut_slot,
  output logic [31:0]                 cut_left,
  output logic                        cut_two_beats,
  output logic                        cut_read,
  output logic [5:0]                  cut_read_block,
  output logic                        cut_release,
  output logic                        cut_page_start,
  output logic                        cut_last,
  output logic                        link_valid,
  output logic [7:0]                  link_tag,

  output logic [NUM_STREAMS-1:0]      stream_at_mmu,
  output logic [8:0]                  tags_free
);

  localparam int N = NUM_STREAMS;

  // cursors
  logic [N-1:0]        cursor_load;
  logic [N-1:0]        pick;
  logic [N-1:0]        active;
  logic [N-1:0]        first;
  logic [N-1:0]        fence;
  logic [N-1:0][48:0]  chunk_src;
  logic [N-1:0][48:0]  chunk_dst;
  logic [N-1:0][7:0]   chunk_slot;
  logic [N-1:0][31:0]  chunk_left;
  logic [N-1:0][7:0]   chunk_length;
  logic [N-1:0]        chunk_data_end;
  logic [N-1:0]        advance;
  logic [48:0]         advance_src;
  logic [48:0]         advance_dst;
  logic [31:0]         advance_left;
  logic [7:0]          cut_length;
  logic                cut_data_end;
  logic [N-1:0]        chunk_two_beats;
  logic [N-1:0]        chunk_read;
  logic [N-1:0]        chunk_skip;
  logic [N-1:0]        chunk_release;
  logic [N-1:0]        chunk_page_start;
  logic [N-1:0]        chunk_last;

  for (genvar s = 0; s < N; s++) begin : g_cursor
    split_cursor u_cursor (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .load             (cursor_load[s]),
      .load_slot        (desc_read_slot),
      .load_desc        (desc_read_data),
      .advance          (advance[s]),
      .advance_src      (advance_src),
      .advance_dst      (advance_dst),
      .advance_left     (advance_left),
      .advance_data_end (cut_data_end),
      .active           (active[s]),
      .first            (first[s]),
      .fence            (fence[s]),
      .chunk_src        (chunk_src[s]),
      .chunk_dst        (chunk_dst[s]),
      .chunk_slot       (chunk_slot[s]),
      .chunk_left       (chunk_left[s]),
      .chunk_length     (chunk_length[s]),
      .chunk_data_end   (chunk_data_end[s]),
      .chunk_two_beats  (chunk_two_beats[s]),
      .chunk_read       (chunk_read[s]),
      .chunk_skip       (chunk_skip[s]),
      .chunk_release    (chunk_release[s]),
      .chunk_page_start (chunk_page_start[s]),
      .chunk_last       (chunk_last[s])
    );
  end

  // started copies, four per stream
  logic [N-1:0][3:0][7:0] started_slot_q;
  logic [N-1:0][2:0]      started_write_q;
  logic [N-1:0][2:0]      started_drain_q;
  logic [N-1:0][2:0]      started_head_q;
  logic [N-1:0]           started_room;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      started_room[s] = ((started_write_q[s] - started_head_q[s]) != 3'd4);
      copy_avail[s]   = (started_drain_q[s] != started_write_q[s]);
      copy_slot[s]    = started_slot_q[s][started_drain_q[s][1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started_write_q <= '0;
      started_drain_q <= '0;
      started_head_q  <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (cursor_load[s]) begin
          started_write_q[s] <= started_write_q[s] + 3'd1;
        end
        if (copy_take && (copy_take_stream == s[3:0])) begin
          started_drain_q[s] <= started_drain_q[s] + 3'd1;
        end
        if (copy_done_valid && (copy_done_stream == s[3:0])) begin
          started_head_q[s] <= started_head_q[s] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (cursor_load[s]) begin
        started_slot_q[s][started_write_q[s][1:0]] <= desc_read_slot;
      end
    end
  end

  logic [7:0] done_slot;

  always_comb begin
    done_slot = '0;
    for (int s = 0; s < N; s++) begin
      if (copy_done_stream == s[3:0]) begin
        done_slot = started_slot_q[s][started_head_q[s][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= copy_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_done_valid) begin
      slot_free <= done_slot;
    end
  end

  // copy loads
  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_READ = 2'd1;
  localparam logic [1:0] LOAD_WAIT = 2'd2;

  logic [1:0]   load_state_q;
  logic [3:0]   load_stream_q;
  logic [N-1:0] load_want;
  logic [N-1:0] load_grant;
  logic         load_any;
  logic [3:0]   load_pick_stream;

  assign load_want = ~active & queue_busy & started_room;

  rr_arbiter #(.WIDTH(N)) u_load_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (load_want),
    .advance (load_state_q == LOAD_IDLE),
    .grant   (load_grant),
    .any     (load_any)
  );

  always_comb begin
    load_pick_stream = '0;
    for (int s = 0; s < N; s++) begin
      if (load_grant[s]) begin
        load_pick_stream = load_pick_stream | s[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_state_q  <= LOAD_IDLE;
      load_stream_q <= '0;
    end else begin
      case (load_state_q)
        LOAD_IDLE: begin
          if (load_any) begin
            load_state_q  <= LOAD_READ;
            load_stream_q <= load_pick_stream;
          end
        end
        LOAD_READ: begin
          if (desc_read_ready) begin
            load_state_q <= LOAD_WAIT;
          end
        end
        default: begin
          if (desc_read_done) begin
            load_state_q <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  assign desc_read_valid  = (load_state_q == LOAD_READ);
  assign desc_read_stream = load_stream_q;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      cursor_load[s] = (load_state_q == LOAD_WAIT) & desc_read_done & (load_stream_q == s[3:0]);
    end
  end

  // tags freed, registered before use
  logic [1:0]      free_valid_q;
  logic [1:0][7:0] free_tag_q;
  logic [1:0][3:0] free_stream_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_tag_q    <= free_tag;
    free_stream_q <= free_stream;
  end

  // free tag map and candidate
  logic [255:0] free_map_q;
  logic         candidate_valid_q;
  logic [7:0]   candidate_q;
  logic [255:0] search_map;
  logic         search_found;
  logic [7:0]   search_tag;
  logic         take;

  // A taken tag leaves the map from the cut stage, a cycle after the take,
  // so that the take drives a few registers and not the whole map; until then
  // the search skips it as cut_tag.
  always_comb begin
    search_map = free_map_q;
    if (candidate_valid_q) begin
      search_map[candidate_q] = 1'b0;
    end
    if (cut_valid) begin
      search_map[cut_tag] = 1'b0;
    end
  end

  find_first_256 u_tag_finder (
    .bits  (search_map),
    .found (search_found),
    .index (search_tag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map_q        <= '1;
      candidate_valid_q <= 1'b0;
      candidate_q       <= '0;
    end else begin
      if (cut_valid) begin
        free_map_q[cut_tag] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (free_valid_q[p]) begin
          free_map_q[free_tag_q[p]] <= 1'b1;
        end
      end
      if (take || !candidate_valid_q) begin
        candidate_valid_q <= search_found;
        candidate_q       <= search_tag;
      end
    end
  end

  // Held tags, free count and reserve margin. A pick is counted a cycle later,
  // from the cut stage, so that no adder sits behind the arbiter. held_q then
  // lacks the chunk in the cut stage, which is exact for eligibility and for
  // the cost of a pick, because a stream in its cut stage is neither eligible
  // nor picked. The margin a free adds is taken from held_now, which counts it.
  // Only a stream with work (a copy queued, loading or being cut, or a tag
  // held) keeps a reserve, so the margin can fall below zero for a while when
  // an idle stream gets a copy, and it is signed.
  logic [N-1:0][8:0] held_q;
  logic [N-1:0][8:0] held_now;
  logic [N-1:0][1:0] freed;
  logic [N-1:0][8:0] held_after_free;
  logic [N-1:0][8:0] now_after_free;
  logic [N-1:0][1:0] own;
  logic [N-1:0]      take_costs;
  logic [N-1:0]      loading;
  logic [N-1:0]      work;
  logic [N-1:0]      work_q;
  logic [N-1:0]      below_limit_q;
  logic signed [9:0] margin_q;
  logic signed [9:0] margin_free_gain;
  logic [8:0]        free_count_q;
  logic [1:0]        free_total;

  // The reserve is three tags. A chunk that lies inside the last source beat
  // of its copy at a page end has no read and drains from the next chunk's
  // slot, while the chunk before it waits for that drain to write its last
  // block, so a stream may need three tags at once to make progress.
  // One stream holds at most STREAM_LIMIT tags. A stream stuck on a fault then
  // still leaves three tags for every other stream, which the reserves alone no
  // longer promise to a stream that is idle while the tags are taken.
  localparam int STREAM_LIMIT = 256 - 3 * (N - 1);

  function automatic logic [1:0] reserve_of(input logic [8:0] held);
    return (held >= 9'd3) ? 2'd0 : 2'(3 - held);
  endfunction

  function automatic logic signed [9:0] kept_reserve(input logic has_work, input logic [8:0] held);
    return has_work ? $signed({8'd0, reserve_of(held)}) : 10'sd0;
  endfunction

  always_comb begin
    margin_free_gain = '0;
    free_total       = {1'b0, free_valid_q[0]} + {1'b0, free_valid_q[1]};
    for (int s = 0; s < N; s++) begin
      freed[s] = {1'b0, free_valid_q[0] & (free_stream_q[0] == s[3:0])}
               + {1'b0, free_valid_q[1] & (free_stream_q[1] == s[3:0])};
      held_now[s]        = held_q[s] + {8'd0, advance[s]};
      held_after_free[s] = held_q[s] - {7'd0, freed[s]};
      now_after_free[s]  = held_now[s] - {7'd0, freed[s]};
      own[s]             = reserve_of(held_q[s]);
      take_costs[s]      = (held_after_free[s] >= 9'd3);
      loading[s]         = (load_state_q != LOAD_IDLE) & (load_stream_q == s[3:0]);
      work[s]            = queue_busy[s] | loading[s] | active[s] | (now_after_free[s] != 9'd0);
      // a free adds a tag, less what it adds to the stream's own reserve
      margin_free_gain = margin_free_gain + $signed({8'd0, freed[s]})
                       - kept_reserve(work[s], now_after_free[s]) + kept_reserve(work_q[s], held_now[s]);
    end
  end

  // Freed tags raise the margin a cycle late, which only errs on the safe side.
  // The cost of a pick is registered and taken off in the next cycle, so
  // margin_now is the margin that the pick left.
  logic signed [9:0] margin_gain_q;
  logic              margin_cost_q;
  logic signed [9:0] margin_now;

  assign margin_now = margin_q - $signed({9'd0, margin_cost_q});

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q        <= '0;
      work_q        <= '0;
      below_limit_q <= '1;
      free_count_q  <= 9'd256;
      margin_q      <= 10'sd256;
      margin_gain_q <= '0;
      margin_cost_q <= 1'b0;
    end else begin
      for (int s = 0; s < N; s++) begin
        held_q[s]        <= now_after_free[s];
        below_limit_q[s] <= (now_after_free[s] < 9'(STREAM_LIMIT));
      end
      work_q        <= work;
      free_count_q  <= free_count_q + {7'd0, free_total} - {8'd0, cut_valid};
      margin_gain_q <= margin_free_gain;
      margin_cost_q <= |(pick & take_costs);
      margin_q      <= margin_now + margin_gain_q;
    end
  end

  assign tags_free = free_count_q;

  // Chunks cut and not yet retired, for the fence. A chunk with an AXI error
  // counts as retired once completion hands it to the fault log, although it
  // keeps its tag until its record is sent.
  logic              handoff_valid_q;
  logic [3:0]        handoff_stream_q;
  logic [N-1:0][8:0] live_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_valid_q <= 1'b0;
    end else begin
      handoff_valid_q <= handoff_valid;
    end
  end

  always_ff @(posedge clk) begin
    handoff_stream_q <= handoff_stream;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_q <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        live_q[s] <= live_q[s] + {8'd0, advance[s]}
                   - {8'd0, free_valid_q[0] & (free_stream_q[0] == s[3:0])}
                   - {8'd0, handoff_valid_q & (handoff_stream_q == s[3:0])};
      end
    end
  end

  // chunks at the MMU or faulted, counted from the cut stage
  logic [N-1:0][8:0] at_mmu_count_q;
  logic [N-1:0][8:0] at_mmu_count_next;
  logic [N-1:0]      at_mmu_q;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      at_mmu_count_next[s] = at_mmu_count_q[s] + {8'd0, advance[s]}
                           - {8'd0, translated_valid & (translated_stream == s[3:0])};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_mmu_count_q <= '0;
      at_mmu_q       <= '0;
    end else begin
      at_mmu_count_q <= at_mmu_count_next;
      for (int s = 0; s < N; s++) begin
        at_mmu_q[s] <= (at_mmu_count_next[s] != 9'd0);
      end
    end
  end

  assign stream_at_mmu = at_mmu_q;

  // Rev B holds a stream here while a chunk of it is at the MMU; in Rev A the
  // synchronized bit is only kept.
  (* keep *) logic hold_on_miss;

  sync_bit #(.RESET_VALUE(1'b0)) u_hold_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (hold_on_miss_ring),
    .data_out (hold_on_miss)
  );

  // Eligibility, prepared for a take in this cycle and for none, so that the
  // take and the pick only select.
  (* keep *) logic [N-1:0] eligible_q;
  logic [N-1:0] eligible_idle;
  logic [N-1:0] eligible_take;
  logic [N-1:0] pick_grant;
  logic         pick_any;
  logic [8:0]   share;
  logic         room_idle;
  logic         room_take;
  logic [3:0]   queue_fill;

  assign share      = (tag_share < 9'd2) ? 9'd2 : tag_share;
  assign queue_fill = {1'b0, request_queue_count} + {3'd0, cut_valid};
  assign room_idle  = (queue_fill <= 4'd3) & ~request_read_pending
                    & (candidate_valid_q | search_found);
  assign room_take  = (queue_fill <= 4'd2) & ~request_read_pending & search_found;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic signed [10:0] reach;
      logic               steady;
      reach  = $signed({margin_now[9], margin_now}) + $signed({9'd0, own[s]});
      steady = active[s] & ~advance[s] & ~cursor_load[s] & below_limit_q[s]
             & (~(first[s] & fence[s]) | (live_q[s] == 9'd0))
             & (~stream_fault[s] | (held_q[s] < share));
      eligible_idle[s] = steady & room_idle & (reach >= 11'sd1);
      eligible_take[s] = steady & room_take & (reach >= 11'sd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= (take ? eligible_take : eligible_idle) & ~pick;
    end
  end

  rr_arbiter #(.WIDTH(N)) u_pick_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (eligible_q),
    .advance (1'b1),
    .grant   (pick_grant),
    .any     (pick_any)
  );

  assign pick = pick_grant;
  assign take = pick_any;

  // Cut stage. The pick registers only the tag, the stream and itself; the
  // chunk is read from the picked cursor in the cut stage, which has not moved
  // since the pick. That keeps the pick's load to a few registers.
  logic [3:0]   pick_stream;
  logic [N-1:0] cut_pick_q;

  always_comb begin
    pick_stream = '0;
    for (int s = 0; s < N; s++) begin
      if (pick[s]) begin
        pick_stream = pick_stream | s[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_valid  <= 1'b0;
      cut_pick_q <= '0;
    end else begin
      cut_valid  <= take;
      cut_pick_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cut_tag    <= candidate_q;
      cut_stream <= pick_stream;
    end
  end

  logic cut_skip;

  always_comb begin
    cut_src        = '0;
    cut_dst        = '0;
    cut_slot       = '0;
    cut_left       = '0;
    cut_length     = '0;
    cut_data_end   = 1'b0;
    cut_two_beats  = 1'b0;
    cut_read       = 1'b0;
    cut_skip       = 1'b0;
    cut_release    = 1'b0;
    cut_page_start = 1'b0;
    cut_last       = 1'b0;
    for (int s = 0; s < N; s++) begin
      if (cut_pick_q[s]) begin
        cut_src        = cut_src | chunk_src[s];
        cut_dst        = cut_dst | chunk_dst[s];
        cut_slot       = cut_slot | chunk_slot[s];
        cut_left       = cut_left | chunk_left[s];
        cut_length     = cut_length | chunk_length[s];
        cut_data_end   = cut_data_end | chunk_data_end[s];
        cut_two_beats  = cut_two_beats | chunk_two_beats[s];
        cut_read       = cut_read | chunk_read[s];
        cut_skip       = cut_skip | chunk_skip[s];
        cut_release    = cut_release | chunk_release[s];
        cut_page_start = cut_page_start | chunk_page_start[s];
        cut_last       = cut_last | chunk_last[s];
      end
    end
  end

  // A chunk that leaves its shared first beat to the previous chunk reads
  // from the bank 1 beat, in the same 128-byte block.
  assign cut_read_block = {cut_src[11:7], cut_src[6] | cut_skip};

  // cursor advance
  assign advance_src  = cut_src + {41'd0, cut_length};
  assign advance_dst  = cut_dst + {41'd0, cut_length};
  assign advance_left = cut_left - {24'd0, cut_length};

  assign advance = cut_pick_q;

  // link from the stream's last chunk, unless that chunk has retired
  logic [N-1:0][7:0] tail_q;
  logic [N-1:0]      tail_valid_q;
  logic [N-1:0]      tail_retired;

  always_comb begin
    link_valid = 1'b0;
    link_tag   = '0;
    for (int s = 0; s < N; s++) begin
      tail_retired[s] = retire_valid & (retire_stream == s[3:0]) & (retire_tag == tail_q[s]);
      if (cut_pick_q[s]) begin
        link_valid = tail_valid_q[s] & ~tail_retired[s];
        link_tag   = tail_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid_q <= '0;
      tail_q       <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (cut_pick_q[s]) begin
          tail_valid_q[s] <= 1'b1;
          tail_q[s]       <= cut_tag;
        end else if (tail_retired[s]) begin
          tail_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  // assertions count from the first reset
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_pick_one_hot: assert ($onehot0(pick));
      a_cut_stream: assert (cut_valid ? (cut_pick_q == (N'(1) << cut_stream)) : (cut_pick_q == '0));
      a_tag_available: assert (!take || candidate_valid_q);
      a_no_double_free0: assert (!free_valid_q[0] || !free_map_q[free_tag_q[0]]);
      a_no_double_free1: assert (!free_valid_q[1] || !free_map_q[free_tag_q[1]]);
      a_distinct_frees: assert (!(&free_valid_q) || (free_tag_q[0] != free_tag_q[1]));
    end
  end

endmodule
