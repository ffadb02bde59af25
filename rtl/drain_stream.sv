// Drain state of one stream. The cursor walks the current copy ahead of the
// grant, cutting each source beat by the splitter's rule, into a queue of three
// operations. The window holds the head and next chunks with their presence per
// bank. The next cycle's request is prepared from registers for both outcomes
// of this cycle's grant, with this cycle's reorder buffer commits folded in
// last, so the grant only selects between the two. The grant itself is
// registered: the queue pop and the window shift that it causes are applied
// through the registers in the next cycle.
module drain_stream
  import drongo_ce_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            prepare_bank,
  input  logic            credit_ok,

  // next copy
  output logic            copy_want,
  input  logic            copy_load,
  input  logic [1:0]      copy_phase,
  input  logic [6:0]      copy_src,
  input  logic [11:0]     copy_dst,
  input  logic [26:0]     copy_beats,
  input  logic            copy_last_beat,
  input  logic            copy_next_last,
  input  logic [6:0]      copy_end,
  input  logic [5:0]      copy_rotation,
  input  logic [5:0]      copy_back,
  input  logic            copy_flush,
  input  logic [5:0]      copy_flush_block,
  input  logic [5:0]      copy_flush_end,
  input  logic            copy_release,
  input  logic [31:0]     copy_payload,
  input  logic [8:0]      copy_sem,

  // chunk list
  input  logic            append_valid,
  input  logic [7:0]      append_tag,
  output logic            load_want,
  output logic [7:0]      load_tag,
  input  logic            load_select,
  input  logic [7:0]      load_link,
  input  logic            load_deliver,
  input  logic [7:0]      deliver_tag,
  input  logic            deliver_page_start,
  input  logic            deliver_replayed,
  input  logic            deliver_translated,
  input  logic [1:0]      deliver_present,

  // events, with the commits to this cycle's read bank picked out
  input  logic [1:0]      commit_skid,
  input  logic [1:0][7:0] commit_skid_tag,
  input  logic [1:0]      commit_direct,
  input  logic [7:0]      commit_direct_tag,
  input  logic            read_skid,
  input  logic [7:0]      read_skid_tag,
  input  logic            read_direct,
  input  logic            translated_valid,
  input  logic [7:0]      translated_tag,
  input  logic            replayed_valid,
  input  logic [7:0]      replayed_tag,

  // retire pointer
  input  logic            retire_valid,
  input  logic [7:0]      retire_tag,

  // arbiter
  input  logic            grant,
  input  logic            granted,
  output logic            req_granted,
  output logic            req_waiting,
  output logic            head_replay_granted,
  output logic            head_replay_waiting,

  // head operation, for the operation register
  output logic [1:0]      op_kind,
  output logic [7:0]      op_tag,
  output logic [7:0]      op_read_tag,
  output logic            op_bank,

  // operation granted in the previous cycle
  output logic [6:0]      issued_count,
  output logic [5:0]      issued_offset,
  output logic            issued_chunk_end,
  output logic            issued_split,
  output logic [5:0]      issued_rotation,
  output logic [5:0]      issued_block,
  output logic            issued_takes_page,
  output logic            issued_late_page,

  // payload of the release granted in the previous cycle
  output logic [31:0]     issued_payload
);

  // window
  logic        head_valid_q;
  logic [7:0]  head_tag_q;
  logic        head_page_start_q;
  logic        head_replayed_q;
  logic        head_translated_q;
  logic [1:0]  head_present_q;
  logic        head_at_retire_q;
  logic        shift_q;
  logic        shift_both_q;
  logic        next_valid_q;
  logic [7:0]  next_tag_q;
  logic        next_page_start_q;
  logic        next_replayed_q;
  logic        next_translated_q;
  logic [1:0]  next_present_q;

  // list position
  logic [1:0]  window_count_q;
  logic [8:0]  unloaded_q;
  logic [7:0]  load_tag_q;
  logic        load_tag_valid_q;
  logic        link_wait_q;

  // Operation queue of three entries with one-hot read and write positions.
  // The pop of last cycle's grant (granted) is applied through the registers,
  // and the cursor fills the queue from that, so the grant never reaches the
  // cursor. The third entry keeps a stream at one grant a cycle, as a slot
  // popped by a grant is refilled only in the cycle after.
  localparam int DEPTH = 3;

  logic [DEPTH-1:0]      entry_valid_q;
  logic [DEPTH-1:0][1:0] entry_kind_q;
  logic [DEPTH-1:0]      entry_bank_q;
  logic [DEPTH-1:0]      entry_index_q;
  logic [DEPTH-1:0][6:0] entry_count_q;
  logic [DEPTH-1:0][5:0] entry_offset_q;
  logic [DEPTH-1:0][5:0] entry_block_q;
  logic [DEPTH-1:0]      entry_chunk_end_q;
  logic [DEPTH-1:0]      entry_split_q;
  logic [DEPTH-1:0]      entry_borrow_q;
  logic [DEPTH-1:0][5:0] entry_rotation_q;
  logic [DEPTH-1:0]      read_q;
  logic [DEPTH-1:0]      write_q;
  logic [DEPTH-1:0]      read_first;
  logic [DEPTH-1:0]      read_second;
  logic [DEPTH-1:0]      entry_valid;

  assign read_first  = granted ? {read_q[DEPTH-2:0], read_q[DEPTH-1]} : read_q;
  assign read_second = {read_first[DEPTH-2:0], read_first[DEPTH-1]};
  assign entry_valid = entry_valid_q & ~(read_q & {DEPTH{granted}});

  logic        op0_valid;
  logic [1:0]  op0_kind;
  logic        op0_bank;
  logic        op0_chunk_end;
  logic        op0_split;
  logic        op0_borrow;
  logic        op1_valid;
  logic        op1_split;
  logic        op1_borrow;
  logic [1:0]  op1_kind;
  logic        op1_bank;
  logic [1:0]  last_kind;
  logic        last_index;
  logic        last_split;
  logic        last_bank;

  always_comb begin
    op0_valid        = 1'b0;
    op0_kind         = '0;
    op0_bank         = 1'b0;
    op0_chunk_end    = 1'b0;
    op0_split        = 1'b0;
    op0_borrow       = 1'b0;
    op1_valid        = 1'b0;
    op1_split        = 1'b0;
    op1_borrow       = 1'b0;
    op1_kind         = '0;
    op1_bank         = 1'b0;
    last_kind        = '0;
    last_index       = 1'b0;
    last_split       = 1'b0;
    last_bank        = 1'b0;
    issued_count     = '0;
    issued_offset    = '0;
    issued_chunk_end = 1'b0;
    issued_split     = 1'b0;
    issued_rotation  = '0;
    issued_block     = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_first[e]) begin
        op0_valid     = op0_valid | entry_valid[e];
        op0_kind      = op0_kind | entry_kind_q[e];
        op0_bank      = op0_bank | entry_bank_q[e];
        op0_chunk_end = op0_chunk_end | entry_chunk_end_q[e];
        op0_split     = op0_split | entry_split_q[e];
        op0_borrow    = op0_borrow | entry_borrow_q[e];
      end
      if (read_second[e]) begin
        op1_valid  = op1_valid | entry_valid[e];
        op1_kind   = op1_kind | entry_kind_q[e];
        op1_bank   = op1_bank | entry_bank_q[e];
        op1_split  = op1_split | entry_split_q[e];
        op1_borrow = op1_borrow | entry_borrow_q[e];
      end
      // the last grant's operation, still in the entry that it leaves
      if (read_q[e]) begin
        last_kind        = last_kind | entry_kind_q[e];
        last_index       = last_index | entry_index_q[e];
        last_split       = last_split | entry_split_q[e];
        last_bank        = last_bank | entry_bank_q[e];
        issued_count     = issued_count | entry_count_q[e];
        issued_offset    = issued_offset | entry_offset_q[e];
        issued_chunk_end = issued_chunk_end | (entry_split_q[e] ? entry_bank_q[e] : entry_chunk_end_q[e]);
        issued_split     = issued_split | entry_split_q[e];
        issued_rotation  = issued_rotation | entry_rotation_q[e];
        issued_block     = issued_block | entry_block_q[e];
      end
    end
  end

  // cursor
  logic [1:0]  phase_q;
  logic [6:0]  src_q;
  logic [11:0] dst_q;
  logic        in_chunk_q;
  logic [26:0] beats_q;
  logic        last_beat_q;
  logic        next_last_q;
  logic [6:0]  end_q;
  logic [5:0]  rotation_q;
  logic [5:0]  back_q;
  logic        flush_q;
  logic [5:0]  flush_block_q;
  logic [5:0]  flush_end_q;
  logic        release_q;
  logic [31:0] payload_q;
  logic [8:0]  sem_q;
  logic [31:0] release_payload_q;

  // Window as it stands this cycle: the registers with last cycle's shift
  // applied. Without a shift the next entry keeps its flags.
  logic        head_valid;
  logic [7:0]  head_tag;
  logic        head_page_start;
  logic        head_replayed_kept;
  logic        head_translated_kept;
  logic [1:0]  head_present_kept;
  logic        head_at_retire;
  logic        next_valid;

  assign head_valid           = shift_q ? (next_valid_q & ~shift_both_q) : head_valid_q;
  assign head_tag             = shift_q ? next_tag_q : head_tag_q;
  assign head_page_start      = shift_q ? next_page_start_q : head_page_start_q;
  assign head_replayed_kept   = shift_q ? next_replayed_q : head_replayed_q;
  assign head_translated_kept = shift_q ? next_translated_q : head_translated_q;
  assign head_present_kept    = shift_q ? next_present_q : head_present_q;
  assign head_at_retire       = head_at_retire_q & ~shift_q;
  assign next_valid           = next_valid_q & ~shift_q;

  // commits and events, compared with the registered tags
  function automatic logic [1:0] commit_of(
    input logic [7:0]      tag,
    input logic [1:0]      skid,
    input logic [1:0][7:0] skid_tag,
    input logic [1:0]      direct,
    input logic [7:0]      direct_tag
  );
    logic [1:0] hit;
    for (int b = 0; b < 2; b++) begin
      hit[b] = (skid[b] & (skid_tag[b] == tag)) | (direct[b] & (direct_tag == tag));
    end
    return hit;
  endfunction

  function automatic logic event_of(
    input logic [7:0] tag,
    input logic       event_valid,
    input logic [7:0] event_tag
  );
    return event_valid & (event_tag == tag);
  endfunction

  logic [1:0] registered_head_commit;
  logic [1:0] next_commit;
  logic [1:0] new_commit;
  logic [1:0] head_commit;
  logic       head_replay_event;
  logic       head_translate_event;

  assign registered_head_commit = commit_of(head_tag_q, commit_skid, commit_skid_tag, commit_direct,
                                            commit_direct_tag);
  assign next_commit = commit_of(next_tag_q, commit_skid, commit_skid_tag, commit_direct, commit_direct_tag);
  assign new_commit  = commit_of(deliver_tag, commit_skid, commit_skid_tag, commit_direct, commit_direct_tag);
  assign head_commit = shift_q ? next_commit : registered_head_commit;

  assign head_replay_event    = shift_q ? event_of(next_tag_q, replayed_valid, replayed_tag)
                                        : event_of(head_tag_q, replayed_valid, replayed_tag);
  assign head_translate_event = shift_q ? event_of(next_tag_q, translated_valid, translated_tag)
                                        : event_of(head_tag_q, translated_valid, translated_tag);

  logic [1:0] head_present;
  logic       head_replayed;
  logic       head_translated;
  logic [1:0] next_present;
  logic       next_replayed;
  logic       next_translated;
  logic [1:0] new_present;
  logic       new_replayed;
  logic       new_translated;

  assign head_present    = head_present_kept | head_commit;
  assign head_replayed   = head_replayed_kept | head_replay_event;
  assign head_translated = head_translated_kept | head_translate_event;
  assign next_present    = next_present_q | next_commit;
  assign next_replayed   = next_replayed_q | event_of(next_tag_q, replayed_valid, replayed_tag);
  assign next_translated = next_translated_q | event_of(next_tag_q, translated_valid, translated_tag);
  assign new_present     = deliver_present | new_commit;
  assign new_replayed    = deliver_replayed | event_of(deliver_tag, replayed_valid, replayed_tag);
  assign new_translated  = deliver_translated | event_of(deliver_tag, translated_valid, translated_tag);

  // generator
  logic [6:0]  gen_limit;
  logic [6:0]  gen_src_bytes;
  logic        gen_page_last;
  logic [6:0]  gen_page_bytes;
  logic        gen_page_first;
  logic        gen_page_end;
  logic [6:0]  gen_count;
  logic        gen_copy_end;
  logic        gen_beat_end;
  logic        gen_chunk_end;
  logic        gen_carry;
  logic        gen_shared;
  logic        gen_given;
  logic        gen_merge;
  logic        gen_borrow;
  logic        gen_tail_flush;
  logic        gen_valid;
  logic [1:0]  gen_kind;
  logic        gen_bank;
  logic        gen_index;
  logic [6:0]  gen_bytes;
  logic [5:0]  gen_offset;
  logic [5:0]  gen_block;
  logic        gen_ends;
  logic [1:0]  phase_after;

  assign gen_limit      = last_beat_q ? end_q : 7'd64;
  assign gen_src_bytes  = gen_limit - {1'b0, src_q[5:0]};
  assign gen_page_last  = &dst_q[11:6];
  assign gen_page_bytes = 7'd64 - {1'b0, dst_q[5:0]};
  assign gen_page_first = gen_page_last & (gen_page_bytes < gen_src_bytes);
  assign gen_page_end   = gen_page_last & (gen_page_bytes <= gen_src_bytes);
  assign gen_count      = gen_page_first ? gen_page_bytes : gen_src_bytes;
  assign gen_copy_end   = ~gen_page_first & last_beat_q;
  assign gen_beat_end   = ~gen_page_first & (~last_beat_q | end_q[6]);
  assign gen_chunk_end  = gen_copy_end | gen_page_end | (gen_beat_end & src_q[6]);
  assign gen_carry      = (dst_q[5:0] >= src_q[5:0]);

  // A source beat that the destination page splits is read by one of its two
  // chunks, by the splitter's rule. The later chunk has it where the beat is
  // the copy's last, or where the copy starts in it in bank 1, which is a
  // page-first beat that begins a chunk in bank 1. Otherwise the first chunk
  // has it, and the beat is drained once, whole, from that slot: the first
  // chunk ends at the page's last block and the rest of the beat is left in
  // the carry for the next chunk. In bank 0 the next chunk runs on into its
  // bank 1 beat, which reads the new page. In bank 1 the next chunk lies in
  // the beat and has no read, so the operation ends both chunks and reads the
  // new page itself. Where the later chunk has the beat, the beat keeps two
  // operations: the first chunk's, which borrows the beat from the next
  // chunk's slot, and the next chunk's own.
  assign gen_shared     = (phase_q == PHASE_DATA) & gen_page_first;
  assign gen_given      = last_beat_q | (src_q[6] & ~in_chunk_q);
  assign gen_merge      = gen_shared & ~gen_given;
  assign gen_borrow     = gen_shared & gen_given;

  // A copy's last data operation that starts below the copy's end in the
  // last destination block completes no block, so it emits the final partial
  // block itself and the flush is skipped. It is marked by bit 6 of its count
  // with a nonzero byte count below, which no other operation carries.
  assign gen_tail_flush = flush_q & gen_copy_end & (dst_q[5:0] < flush_end_q);

  // One release payload register, so one release operation queued at a time;
  // the payload is read in the cycle after the grant, so a new one waits for
  // the queued release to have left.
  logic gen_release_busy;

  always_comb begin
    gen_release_busy = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      gen_release_busy = gen_release_busy | (entry_valid[e] & (entry_kind_q[e] == KIND_RELEASE));
    end
  end

  assign gen_valid = (phase_q != PHASE_IDLE) & ~((phase_q == PHASE_RELEASE) & gen_release_busy);

  always_comb begin
    gen_kind    = KIND_DATA;
    gen_bank    = src_q[6];
    gen_index   = in_chunk_q;
    gen_bytes   = gen_merge ? gen_src_bytes : {gen_count[6] | gen_tail_flush, gen_count[5:0]};
    gen_offset  = dst_q[5:0];
    gen_block   = dst_q[11:6];
    gen_ends    = gen_chunk_end | gen_merge;
    phase_after = phase_q;
    case (phase_q)
      PHASE_DATA: begin
        if (gen_copy_end) begin
          phase_after = (flush_q & ~gen_tail_flush) ? PHASE_FLUSH : (release_q ? PHASE_RELEASE : PHASE_IDLE);
        end
      end
      PHASE_FLUSH: begin
        gen_kind    = KIND_FLUSH;
        gen_bank    = 1'b0;
        gen_index   = 1'b0;
        gen_bytes   = 7'd0;
        gen_offset  = 6'd0;
        gen_block   = flush_block_q;
        gen_ends    = 1'b0;
        phase_after = release_q ? PHASE_RELEASE : PHASE_IDLE;
      end
      PHASE_RELEASE: begin
        gen_kind    = KIND_RELEASE;
        gen_bank    = 1'b0;
        gen_index   = 1'b0;
        gen_bytes   = 7'd8;
        gen_offset  = {sem_q[2:0], 3'b000};
        gen_block   = sem_q[8:3];
        gen_ends    = 1'b1;
        phase_after = PHASE_IDLE;
      end
      default: begin
        gen_kind = KIND_DATA;
      end
    endcase
  end

  // operation queue
  logic push;

  assign push = gen_valid & ~|(entry_valid & write_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      read_q        <= DEPTH'(1);
      write_q       <= DEPTH'(1);
    end else begin
      entry_valid_q <= entry_valid | (write_q & {DEPTH{push}});
      read_q        <= read_first;
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_q[e]) begin
        entry_kind_q[e]      <= gen_kind;
        entry_bank_q[e]      <= gen_bank;
        entry_index_q[e]     <= gen_index;
        entry_count_q[e]     <= gen_bytes;
        entry_offset_q[e]    <= gen_offset;
        entry_block_q[e]     <= gen_block;
        entry_chunk_end_q[e] <= gen_ends;
        entry_split_q[e]     <= gen_merge;
        entry_borrow_q[e]    <= gen_borrow;
        entry_rotation_q[e]  <= rotation_q;
      end
    end
  end

  // cursor
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q     <= PHASE_IDLE;
      in_chunk_q  <= 1'b0;
      src_q       <= '0;
      dst_q       <= '0;
      beats_q     <= '0;
      last_beat_q <= 1'b0;
      next_last_q <= 1'b0;
    end else if (copy_load) begin
      phase_q     <= copy_phase;
      in_chunk_q  <= 1'b0;
      src_q       <= copy_src;
      dst_q       <= copy_dst;
      beats_q     <= copy_beats;
      last_beat_q <= copy_last_beat;
      next_last_q <= copy_next_last;
    end else if (push) begin
      phase_q <= phase_after;
      if (gen_merge) begin
        in_chunk_q  <= 1'b0;
        src_q       <= {~src_q[6], 6'd0};
        dst_q       <= {6'd0, rotation_q};
        beats_q     <= beats_q - 27'd1;
        last_beat_q <= next_last_q;
        next_last_q <= (beats_q == 27'd3);
      end else if ((phase_q == PHASE_DATA) && !gen_copy_end) begin
        in_chunk_q <= ~gen_chunk_end;
        if (gen_beat_end) begin
          src_q       <= {~src_q[6], 6'd0};
          dst_q       <= {dst_q[11:6] + {5'd0, gen_carry}, rotation_q};
          beats_q     <= beats_q - 27'd1;
          last_beat_q <= next_last_q;
          next_last_q <= (beats_q == 27'd3);
        end else begin
          src_q <= {src_q[6], back_q};
          dst_q <= 12'd0;
        end
      end
    end
  end

  assign copy_want = (phase_q == PHASE_IDLE);

  // copy-wide cursor fields load once a copy
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load | reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    end_q         <= copy_end;
    rotation_q    <= copy_rotation;
    back_q        <= copy_back;
    flush_q       <= copy_flush;
    flush_block_q <= copy_flush_block;
    flush_end_q   <= copy_flush_end;
    release_q     <= copy_release;
    payload_q     <= copy_payload;
    sem_q         <= copy_sem;
  end

  // release payload, kept while the cursor moves on to the next copy
  logic release_clk;
  logic release_push;

  assign release_push = push & (phase_q == PHASE_RELEASE);

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_push | reset),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_payload_q <= payload_q;
  end

  // Window update. A grant that ends the head chunk only sets shift_q, and
  // the shift is applied through the window as it stands next cycle; a tag
  // delivered now fills the first free place.
  logic shift;
  logic shift_both;

  assign shift      = grant & op0_chunk_end;
  assign shift_both = grant & op0_split & op0_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_q          <= 1'b0;
      shift_both_q     <= 1'b0;
      head_valid_q     <= 1'b0;
      next_valid_q     <= 1'b0;
      head_at_retire_q <= 1'b0;
    end else begin
      shift_q          <= shift;
      shift_both_q     <= shift_both;
      head_at_retire_q <= head_valid & retire_valid & (retire_tag == head_tag);
      if (!head_valid) begin
        head_valid_q <= load_deliver;
        next_valid_q <= 1'b0;
      end else begin
        head_valid_q <= 1'b1;
        next_valid_q <= next_valid | load_deliver;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid) begin
      head_tag_q        <= deliver_tag;
      head_page_start_q <= deliver_page_start;
      head_replayed_q   <= new_replayed;
      head_translated_q <= new_translated;
      head_present_q    <= new_present;
    end else begin
      head_tag_q        <= head_tag;
      head_page_start_q <= head_page_start;
      head_replayed_q   <= head_replayed;
      head_translated_q <= head_translated;
      head_present_q    <= head_present;
    end
    if (head_valid && !next_valid) begin
      next_tag_q        <= deliver_tag;
      next_page_start_q <= deliver_page_start;
      next_replayed_q   <= new_replayed;
      next_translated_q <= new_translated;
      next_present_q    <= new_present;
    end else begin
      next_replayed_q   <= next_replayed;
      next_translated_q <= next_translated;
      next_present_q    <= next_present;
    end
  end

  // list position and window loads
  // window_count_q still counts the chunks that the pending shift takes off
  logic [1:0] window_count;

  assign window_count = window_count_q - {1'b0, shift_q} - {1'b0, shift_both_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count_q   <= 2'd0;
      unloaded_q       <= 9'd0;
      load_tag_valid_q <= 1'b0;
      link_wait_q      <= 1'b0;
      load_tag_q       <= 8'd0;
    end else begin
      window_count_q <= window_count + {1'b0, load_select};
      unloaded_q     <= unloaded_q + {8'd0, append_valid} - {8'd0, load_select};
      link_wait_q    <= load_select;
      if (load_select) begin
        load_tag_valid_q <= 1'b0;
      end else if (link_wait_q) begin
        if (unloaded_q != 9'd0) begin
          load_tag_q       <= load_link;
          load_tag_valid_q <= 1'b1;
        end else if (append_valid) begin
          load_tag_q       <= append_tag;
          load_tag_valid_q <= 1'b1;
        end
      end else if (append_valid && (unloaded_q == 9'd0)) begin
        load_tag_q       <= append_tag;
        load_tag_valid_q <= 1'b1;
      end
    end
  end

  assign load_want = load_tag_valid_q & ((window_count_q != 2'd2) | shift_q);
  assign load_tag  = load_tag_q;

  // Requests for the next cycle. Each side splits into a part that the
  // registers already decide and a data operation that waits only for its
  // beat, which a commit in this cycle to the read bank completes. A data
  // operation asks only for the bank that the drain prepares its requests for
  // (prepare_bank), so the commit that counts is the one to that bank.
  function automatic logic entry_ready(
    input logic       asked_bank,
    input logic [1:0] kind,
    input logic       bank,
    input logic       slot_valid,
    input logic [1:0] slot_present,
    input logic       slot_translated,
    input logic       slot_at_retire
  );
    logic result;
    case (kind)
      KIND_DATA:    result = slot_valid & slot_present[bank] & (bank == asked_bank);
      KIND_FLUSH:   result = 1'b1;
      KIND_RELEASE: result = slot_valid & slot_translated & slot_at_retire;
      default:      result = 1'b0;
    endcase
    return result;
  endfunction

  function automatic logic entry_waits(
    input logic       asked_bank,
    input logic [1:0] kind,
    input logic       bank,
    input logic       slot_valid
  );
    return slot_valid & (kind == KIND_DATA) & (bank == asked_bank);
  endfunction

  // The bank of a beat written straight from R is looked up in the cycle of
  // its commit, so read_direct arrives late and enters each request last.
  logic head_skid_hit;
  logic next_skid_hit;
  logic head_direct_tag;
  logic next_direct_tag;
  logic same_ready;
  logic same_waits;
  logic after_head_ready;
  logic after_head_waits;
  logic after_next_ready;
  logic after_next_waits;
  logic ready_waiting;
  logic ready_granted;
  logic direct_waiting;
  logic direct_granted;

  assign head_skid_hit   = read_skid & (shift_q ? (read_skid_tag == next_tag_q) : (read_skid_tag == head_tag_q));
  assign next_skid_hit   = read_skid & (read_skid_tag == next_tag_q);
  assign head_direct_tag = shift_q ? (commit_direct_tag == next_tag_q) : (commit_direct_tag == head_tag_q);
  assign next_direct_tag = (commit_direct_tag == next_tag_q);

  // Operations on a split beat. A bank 1 merge ends the next chunk too and
  // reads its page, so it waits for that chunk's translation. A borrowed beat
  // is read from the next chunk's slot, so it waits for that beat and for the
  // head's own translation, which no beat of the head shows when the head has
  // no read. Neither can follow a grant that ends the head: the chunk after
  // the new head is not in the window yet.
  logic op0_ends_both;
  logic op1_ends_both;
  logic next_page_ok;
  logic op0_own;
  logic op0_lent;
  logic op1_own;
  logic op1_lent;
  logic op1_after;
  logic same_lent_ready;
  logic same_lent_waits;
  logic after_lent_ready;
  logic after_lent_waits;

  assign op0_ends_both = op0_split & op0_bank;
  assign op1_ends_both = op1_split & op1_bank;
  assign next_page_ok  = next_valid & next_translated_q;

  assign op0_own   = op0_valid & ~op0_borrow & (~op0_ends_both | next_page_ok);
  assign op0_lent  = op0_valid & op0_borrow & head_translated_kept;
  assign op1_own   = op1_valid & ~op0_chunk_end & ~op1_borrow & (~op1_ends_both | next_page_ok);
  assign op1_lent  = op1_valid & ~op0_chunk_end & op1_borrow & head_translated_kept;
  assign op1_after = op1_valid & op0_chunk_end & ~op0_ends_both & ~op1_borrow & ~op1_ends_both;

  assign same_ready = op0_own
                    & entry_ready(prepare_bank, op0_kind, op0_bank, head_valid, head_present_kept,
                                  head_translated_kept, head_at_retire);
  assign same_waits = op0_own & entry_waits(prepare_bank, op0_kind, op0_bank, head_valid);
  assign same_lent_ready = op0_lent & entry_ready(prepare_bank, op0_kind, op0_bank, next_valid, next_present_q,
                                                  1'b0, 1'b0);
  assign same_lent_waits = op0_lent & entry_waits(prepare_bank, op0_kind, op0_bank, next_valid);

  assign after_head_ready = op1_own
                          & entry_ready(prepare_bank, op1_kind, op1_bank, head_valid, head_present_kept,
                                        head_translated_kept, head_at_retire);
  assign after_head_waits = op1_own & entry_waits(prepare_bank, op1_kind, op1_bank, head_valid);
  assign after_lent_ready = op1_lent & entry_ready(prepare_bank, op1_kind, op1_bank, next_valid, next_present_q,
                                                   1'b0, 1'b0);
  assign after_lent_waits = op1_lent & entry_waits(prepare_bank, op1_kind, op1_bank, next_valid);
  assign after_next_ready = op1_after
                          & entry_ready(prepare_bank, op1_kind, op1_bank, next_valid, next_present_q,
                                        next_translated_q, 1'b0);
  assign after_next_waits = op1_after & entry_waits(prepare_bank, op1_kind, op1_bank, next_valid);

  assign ready_waiting  = same_ready | same_lent_ready | (same_waits & head_skid_hit)
                        | (same_lent_waits & next_skid_hit);
  assign ready_granted  = after_head_ready | after_lent_ready | after_next_ready | (after_head_waits & head_skid_hit)
                        | ((after_lent_waits | after_next_waits) & next_skid_hit);
  assign direct_waiting = (same_waits & head_direct_tag) | (same_lent_waits & next_direct_tag);
  assign direct_granted = (after_head_waits & head_direct_tag)
                        | ((after_lent_waits | after_next_waits) & next_direct_tag);

  assign req_waiting = credit_ok & (ready_waiting | (direct_waiting & read_direct));
  assign req_granted = credit_ok & (ready_granted | (direct_granted & read_direct));

  assign head_replay_waiting = head_valid & head_replayed;
  assign head_replay_granted = op0_chunk_end ? (next_valid & next_replayed & ~op0_ends_both)
                                             : head_replay_waiting;

  // head operation
  assign op_kind = op0_kind;
  assign op_tag      = op0_ends_both ? next_tag_q : head_tag;
  assign op_read_tag = op0_borrow ? next_tag_q : head_tag;
  assign op_bank = op0_bank;

  // The last grant's head is still in the head register, as its shift, if
  // any, is only pending.
  assign issued_takes_page = ((last_kind == KIND_DATA) & ~last_index & head_page_start_q)
                           | (last_kind == KIND_RELEASE) | issued_late_page;

  // a bank 1 split reads the next chunk's page, for the blocks after its own
  assign issued_late_page = (last_kind == KIND_DATA) & last_split & last_bank;

  // still valid in the cycle after the grant: a new release payload waits for
  // the queued release to leave
  assign issued_payload = release_payload_q;

  // assertions count from the first reset
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_grant_ready: assert (!grant || op0_valid);
      a_window_bound: assert (window_count <= 2'd2);
      a_deliver_room: assert (!load_deliver || !(head_valid && next_valid));
      a_queue_order: assert ($onehot(read_q) && $onehot(write_q));
      a_granted_valid: assert (!granted || |(entry_valid_q & read_q));
      a_split_other: assert (!(grant && (op0_ends_both || op0_borrow)) || next_valid);
      a_split_page: assert (!(grant && op0_ends_both) || next_translated_q);
      a_own_present: assert (!(grant && (op0_kind == KIND_DATA) && !op0_borrow) || head_present_kept[op0_bank]);
      a_lent_present: assert (!(grant && op0_borrow) || (next_present_q[op0_bank] && head_translated_kept));
    end
  end

endmodule
