// Drain state of one stream. The cursor walks the current copy two operations
// ahead of the grant, cutting each source beat by the splitter's rule, and
// keeps the next two operations in a small queue. The window holds the head
// and next chunks with their presence per bank, and the request for the next
// cycle is prepared both for a grant and for no grant in this one. The first
// operation of a page-start chunk, and a release, take their page address
// from the chunk table after the grant.
module drain_stream
  import drongo_ce_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            parity,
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

  // events
  input  logic [1:0]      commit_skid,
  input  logic [1:0][7:0] commit_skid_tag,
  input  logic [1:0]      commit_direct,
  input  logic [7:0]      commit_direct_tag,
  input  logic            translated_valid,
  input  logic [7:0]      translated_tag,
  input  logic            replayed_valid,
  input  logic [7:0]      replayed_tag,

  // retire pointer
  input  logic            retire_valid,
  input  logic [7:0]      retire_tag,

  // arbiter
  input  logic            grant,
  output logic            req_next,
  output logic            head_replay_next,

  // head operation
  output logic [1:0]      op_kind,
  output logic [7:0]      op_tag,
  output logic            op_bank,
  output logic [6:0]      op_count,
  output logic [5:0]      op_offset,
  output logic            op_chunk_end,
  output logic [5:0]      op_rotation,
  output logic [5:0]      op_block,
  output logic            op_takes_page,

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

  // operation queue, two entries read in turn
  logic [1:0]      entry_valid_q;
  logic [1:0][1:0] entry_kind_q;
  logic [1:0]      entry_bank_q;
  logic [1:0]      entry_index_q;
  logic [1:0][6:0] entry_count_q;
  logic [1:0][5:0] entry_offset_q;
  logic [1:0][5:0] entry_block_q;
  logic [1:0]      entry_chunk_end_q;
  logic [1:0][5:0] entry_rotation_q;
  logic            read_q;
  logic            write_q;

  logic        op0_valid_q;
  logic [1:0]  op0_kind_q;
  logic        op0_bank_q;
  logic        op0_index_q;
  logic [6:0]  op0_count_q;
  logic [5:0]  op0_offset_q;
  logic [5:0]  op0_block_q;
  logic        op0_chunk_end_q;
  logic [5:0]  op0_rotation_q;
  logic        op1_valid_q;
  logic [1:0]  op1_kind_q;
  logic        op1_bank_q;

  assign op0_valid_q     = entry_valid_q[read_q];
  assign op0_kind_q      = entry_kind_q[read_q];
  assign op0_bank_q      = entry_bank_q[read_q];
  assign op0_index_q     = entry_index_q[read_q];
  assign op0_count_q     = entry_count_q[read_q];
  assign op0_offset_q    = entry_offset_q[read_q];
  assign op0_block_q     = entry_block_q[read_q];
  assign op0_chunk_end_q = entry_chunk_end_q[read_q];
  assign op0_rotation_q  = entry_rotation_q[read_q];
  assign op1_valid_q     = entry_valid_q[~read_q];
  assign op1_kind_q      = entry_kind_q[~read_q];
  assign op1_bank_q      = entry_bank_q[~read_q];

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
  logic        release_q;
  logic [31:0] payload_q;
  logic [8:0]  sem_q;
  logic [31:0] release_payload_q;

  // commits and events for the window's tags
  logic [1:0] head_commit;
  logic [1:0] next_commit;
  logic [1:0] new_commit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_commit[b] = (commit_skid[b] & (commit_skid_tag[b] == head_tag_q))
                     | (commit_direct[b] & (commit_direct_tag == head_tag_q));
      next_commit[b] = (commit_skid[b] & (commit_skid_tag[b] == next_tag_q))
                     | (commit_direct[b] & (commit_direct_tag == next_tag_q));
      new_commit[b]  = (commit_skid[b] & (commit_skid_tag[b] == deliver_tag))
                     | (commit_direct[b] & (commit_direct_tag == deliver_tag));
    end
  end

  logic [1:0] head_present;
  logic       head_replayed;
  logic       head_translated;
  logic [1:0] next_present;
  logic       next_replayed;
  logic       next_translated;
  logic [1:0] new_present;
  logic       new_replayed;
  logic       new_translated;

  assign head_present    = head_present_q | head_commit;
  assign head_replayed   = head_replayed_q | (replayed_valid & (replayed_tag == head_tag_q));
  assign head_translated = head_translated_q | (translated_valid & (translated_tag == head_tag_q));
  assign next_present    = next_present_q | next_commit;
  assign next_replayed   = next_replayed_q | (replayed_valid & (replayed_tag == next_tag_q));
  assign next_translated = next_translated_q | (translated_valid & (translated_tag == next_tag_q));
  assign new_present     = deliver_present | new_commit;
  assign new_replayed    = deliver_replayed | (replayed_valid & (replayed_tag == deliver_tag));
  assign new_translated  = deliver_translated | (translated_valid & (translated_tag == deliver_tag));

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

  // One release payload register, so one release operation queued at a time;
  // the payload is read in the cycle after the grant, so a new one waits for
  // the queued release to have left.
  logic gen_release_busy;

  assign gen_release_busy = (op0_valid_q & (op0_kind_q == KIND_RELEASE))
                          | (op1_valid_q & (op1_kind_q == KIND_RELEASE));
  assign gen_valid = (phase_q != PHASE_IDLE) & ~((phase_q == PHASE_RELEASE) & gen_release_busy);

  always_comb begin
    gen_kind    = KIND_DATA;
    gen_bank    = src_q[6];
    gen_index   = in_chunk_q;
    gen_bytes   = gen_count;
    gen_offset  = dst_q[5:0];
    gen_block   = dst_q[11:6];
    gen_ends    = gen_chunk_end;
    phase_after = phase_q;
    case (phase_q)
      PHASE_DATA: begin
        if (gen_copy_end) begin
          phase_after = flush_q ? PHASE_FLUSH : (release_q ? PHASE_RELEASE : PHASE_IDLE);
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

  // operation queue after this cycle's grant
  logic push;

  assign push = gen_valid & (~entry_valid_q[write_q] | (grant & (write_q == read_q)));

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
      read_q        <= 1'b0;
      write_q       <= 1'b0;
    end else begin
      if (grant) begin
        entry_valid_q[read_q] <= 1'b0;
        read_q                <= ~read_q;
      end
      if (push) begin
        entry_valid_q[write_q] <= 1'b1;
        write_q                <= ~write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind_q[write_q]      <= gen_kind;
      entry_bank_q[write_q]      <= gen_bank;
      entry_index_q[write_q]     <= gen_index;
      entry_count_q[write_q]     <= gen_bytes;
      entry_offset_q[write_q]    <= gen_offset;
      entry_block_q[write_q]     <= gen_block;
      entry_chunk_end_q[write_q] <= gen_ends;
      entry_rotation_q[write_q]  <= rotation_q;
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
      if ((phase_q == PHASE_DATA) && !gen_copy_end) begin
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

  // window
  logic shift;
  logic head_changes;
  logic head_first_op;
  logic head_takes_page;

  assign shift           = grant & op0_chunk_end_q;
  assign head_changes    = shift | ~head_valid_q;
  assign head_first_op   = (op0_kind_q == KIND_DATA) & ~op0_index_q & head_page_start_q;
  assign head_takes_page = head_first_op | (op0_kind_q == KIND_RELEASE);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q     <= 1'b0;
      next_valid_q     <= 1'b0;
      head_at_retire_q <= 1'b0;
    end else begin
      head_at_retire_q <= ~head_changes & retire_valid & (retire_tag == head_tag_q);
      if (shift) begin
        head_valid_q      <= next_valid_q | load_deliver;
        head_tag_q        <= next_valid_q ? next_tag_q : deliver_tag;
        head_page_start_q <= next_valid_q ? next_page_start_q : deliver_page_start;
        head_replayed_q   <= next_valid_q ? next_replayed : new_replayed;
        head_translated_q <= next_valid_q ? next_translated : new_translated;
        head_present_q    <= next_valid_q ? next_present : new_present;
        next_valid_q      <= next_valid_q & load_deliver;
        next_tag_q        <= deliver_tag;
        next_page_start_q <= deliver_page_start;
        next_replayed_q   <= new_replayed;
        next_translated_q <= new_translated;
        next_present_q    <= new_present;
      end else begin
        if (!head_valid_q) begin
          head_valid_q      <= load_deliver;
          head_tag_q        <= deliver_tag;
          head_page_start_q <= deliver_page_start;
          head_replayed_q   <= new_replayed;
          head_translated_q <= new_translated;
          head_present_q    <= new_present;
        end else begin
          head_replayed_q   <= head_replayed;
          head_translated_q <= head_translated;
          head_present_q    <= head_present;
        end
        if (head_valid_q && !next_valid_q) begin
          next_valid_q      <= load_deliver;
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
    end
  end

  // list position and window loads
  always_ff @(posedge clk) begin
    if (reset) begin
      window_count_q   <= 2'd0;
      unloaded_q       <= 9'd0;
      load_tag_valid_q <= 1'b0;
      link_wait_q      <= 1'b0;
      load_tag_q       <= 8'd0;
    end else begin
      window_count_q <= window_count_q + {1'b0, load_select} - {1'b0, shift};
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

  assign load_want = load_tag_valid_q & (window_count_q < 2'd2);
  assign load_tag  = load_tag_q;

  // readiness of an operation against a window entry
  function automatic logic ready(
    input logic       read_parity,
    input logic [1:0] kind,
    input logic       bank,
    input logic       entry_valid,
    input logic [1:0] entry_present,
    input logic       entry_translated,
    input logic       entry_at_retire
  );
    logic result;
    case (kind)
      KIND_DATA:    result = entry_valid & entry_present[bank] & (bank == read_parity);
      KIND_FLUSH:   result = 1'b1;
      KIND_RELEASE: result = entry_valid & entry_translated & entry_at_retire;
      default:      result = 1'b0;
    endcase
    return result;
  endfunction

  logic ready_same;
  logic ready_after;

  assign ready_same = op0_valid_q & ready(parity, op0_kind_q, op0_bank_q, head_valid_q, head_present,
                                          head_translated_q, head_at_retire_q);

  assign ready_after = op1_valid_q & (op0_chunk_end_q
    ? ready(parity, op1_kind_q, op1_bank_q, next_valid_q, next_present, next_translated_q, 1'b0)
    : ready(parity, op1_kind_q, op1_bank_q, head_valid_q, head_present, head_translated_q,
            head_at_retire_q));

  assign req_next         = credit_ok & (grant ? ready_after : ready_same);
  assign head_replay_next = shift ? (next_valid_q & next_replayed) : (head_valid_q & head_replayed);

  // head operation
  assign op_kind      = op0_kind_q;
  assign op_tag       = head_tag_q;
  assign op_bank      = op0_bank_q;
  assign op_count     = op0_count_q;
  assign op_offset    = op0_offset_q;
  assign op_chunk_end = op0_chunk_end_q;
  assign op_rotation  = op0_rotation_q;
  assign op_block      = op0_block_q;
  assign op_takes_page = head_takes_page;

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
      a_grant_ready: assert (!grant || op0_valid_q);
      a_window_bound: assert (window_count_q <= 2'd2);
      a_deliver_room: assert (!load_deliver || !(head_valid_q && next_valid_q && !shift));
    end
  end

endmodule
