// Drain: grants one stream a cycle and reads its head beat from the reorder
// buffer. Each stream's request is a register that its drain_stream prepares
// for both outcomes of the grant, and the grant loads the operation register
// that addresses the reorder buffer in the next cycle. A page-start operation
// reads its page address from the chunk table in that cycle as well, and every
// operation's page leaves a cycle later. Shared pipelines load window entries
// from the chunk lists and each stream's next copy from the descriptor memory.
module drain
  import drongo_ce_pkg::*;
#(
  parameter int NUM_STREAMS = 6
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // chunks cut by the splitter
  input  logic                           append_valid,
  input  logic [3:0]                     append_stream,
  input  logic [7:0]                     append_tag,

  // window loads
  output logic [7:0]                     load_read_tag,
  input  logic                           load_page_start,
  input  logic                           load_replayed,
  input  logic                           load_translated,
  input  logic [7:0]                     load_link,
  input  logic [1:0]                     load_present,

  // events
  input  logic [1:0]                     commit_skid,
  input  logic [1:0][7:0]                commit_skid_tag,
  input  logic [1:0]                     commit_direct,
  input  logic [7:0]                     commit_direct_tag,
  input  logic [1:0][3:0]                skid_kept,
  input  logic [1:0]                     skid_push,
  input  logic                           translated_valid,
  input  logic [7:0]                     translated_tag,
  input  logic                           replayed_valid,
  input  logic [7:0]                     replayed_tag,

  // chunk table write half, read in the cycle after a page-start grant
  output logic                           pa_read_valid,
  output logic [7:0]                     pa_read_tag,
  input  logic [34:0]                    pa_read_data,

  // copies started by the splitter
  input  logic [NUM_STREAMS-1:0]         copy_avail,
  input  logic [NUM_STREAMS-1:0][7:0]    copy_slot,
  output logic                           copy_take,
  output logic [3:0]                     copy_take_stream,
  output logic                           desc_read_valid,
  output logic [7:0]                     desc_read_slot,
  input  logic                           desc_read_ready,
  input  logic                           desc_read_done,
  input  logic [255:0]                   desc_read_data,

  // completion
  input  logic [NUM_STREAMS-1:0]         retire_valid,
  input  logic [NUM_STREAMS-1:0][7:0]    retire_tag,
  input  logic [NUM_STREAMS-1:0][1:0]    copy_status,
  input  logic [NUM_STREAMS-1:0]         credit_ok,

  // write staging
  input  logic                           hold,

  // banks that the drain may read in the next two cycles
  output logic                           next_read_bank,
  output logic                           later_read_bank,

  // granted operation
  output logic                           op_valid,
  output logic [3:0]                     op_stream,
  output logic [1:0]                     op_kind,
  output logic [7:0]                     op_tag,
  output logic                           op_bank,
  output logic [6:0]                     op_count,
  output logic [5:0]                     op_offset,
  output logic                           op_chunk_end,
  output logic                           op_split,
  output logic [5:0]                     op_rotation,
  output logic [5:0]                     op_block,
  output logic [31:0]                    op_payload,
  output logic [1:0]                     op_status,
  output logic [34:0]                    op_page,

  output logic [31:0]                    count_replay_wait
);

  localparam int N = NUM_STREAMS;

  logic                request_bank_q;
  logic                prepare_bank_q;
  logic                read_skid;
  logic [7:0]          read_skid_tag;
  logic                read_direct;

  // per-stream wiring
  logic [N-1:0]        copy_want;
  logic [N-1:0]        copy_load;
  logic [N-1:0]        append_hit;
  logic [N-1:0]        load_want;
  logic [N-1:0][7:0]   load_tag;
  logic [N-1:0]        load_select;
  logic [N-1:0]        load_deliver;
  logic [N-1:0]        grant;
  logic [N-1:0]        grant_q;
  logic [N-1:0]        req_granted;
  logic [N-1:0]        req_waiting;
  logic [N-1:0]        head_replay_granted;
  logic [N-1:0]        head_replay_waiting;
  logic [N-1:0][1:0]   stream_kind;
  logic [N-1:0][7:0]   stream_tag;
  logic [N-1:0][7:0]   stream_read_tag;
  logic [N-1:0]        stream_bank;
  logic [N-1:0][6:0]   issued_count;
  logic [N-1:0][5:0]   issued_offset;
  logic [N-1:0]        issued_chunk_end;
  logic [N-1:0]        issued_split;
  logic [N-1:0][5:0]   issued_rotation;
  logic [N-1:0][5:0]   issued_block;
  logic [N-1:0]        issued_takes_page;
  logic [N-1:0]        issued_late_page;
  logic [N-1:0][31:0]  stream_payload;

  // Rev B precedence inputs, kept as flops
  (* keep *) logic [N-1:0] req_q;
  (* keep *) logic [N-1:0] head_replay_q;
  (* keep *) logic [N-1:0] req_replay_q;
  (* keep *) logic         replay_any_q;
  (* keep *) logic         replay_none_q;

  // copy loader state
  logic [1:0]   copy_state_q;
  logic [3:0]   copy_stream_q;
  logic [7:0]   copy_slot_q;
  logic [1:0]   calc_phase_q;
  logic [6:0]   calc_src_q;
  logic [11:0]  calc_dst_q;
  logic [26:0]  calc_beats_q;
  logic [6:0]   calc_end_q;
  logic [5:0]   calc_rotation_q;
  logic [5:0]   calc_back_q;
  logic         calc_flush_q;
  logic [5:0]   calc_flush_block_q;
  logic [5:0]   calc_flush_end_q;
  logic         calc_release_q;
  logic [31:0]  calc_payload_q;
  logic [8:0]   calc_sem_q;

  // window load pipeline
  logic         load1_valid_q;
  logic [3:0]   load1_stream_q;
  logic [7:0]   load1_tag_q;

  localparam logic [1:0] COPY_IDLE = 2'd0;
  localparam logic [1:0] COPY_READ = 2'd1;
  localparam logic [1:0] COPY_WAIT = 2'd2;
  localparam logic [1:0] COPY_CALC = 2'd3;

  // streams
  for (genvar s = 0; s < N; s++) begin : g_stream
    assign append_hit[s]    = append_valid & (append_stream == s[3:0]);
    assign load_deliver[s]  = load1_valid_q & (load1_stream_q == s[3:0]);
    assign copy_load[s]     = (copy_state_q == COPY_CALC) & (copy_stream_q == s[3:0]);

    drain_stream u_stream (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .prepare_bank        (prepare_bank_q),
      .credit_ok           (credit_ok[s]),
      .copy_want           (copy_want[s]),
      .copy_load           (copy_load[s]),
      .copy_phase          (calc_phase_q),
      .copy_src            (calc_src_q),
      .copy_dst            (calc_dst_q),
      .copy_beats          (calc_beats_q),
      .copy_last_beat      (calc_beats_q == 27'd1),
      .copy_next_last      (calc_beats_q == 27'd2),
      .copy_end            (calc_end_q),
      .copy_rotation       (calc_rotation_q),
      .copy_back           (calc_back_q),
      .copy_flush          (calc_flush_q),
      .copy_flush_block    (calc_flush_block_q),
      .copy_flush_end      (calc_flush_end_q),
      .copy_release        (calc_release_q),
      .copy_payload        (calc_payload_q),
      .copy_sem            (calc_sem_q),
      .append_valid        (append_hit[s]),
      .append_tag          (append_tag),
      .load_want           (load_want[s]),
      .load_tag            (load_tag[s]),
      .load_select         (load_select[s]),
      .load_link           (load_link),
      .load_deliver        (load_deliver[s]),
      .deliver_tag         (load1_tag_q),
      .deliver_page_start  (load_page_start),
      .deliver_replayed    (load_replayed),
      .deliver_translated  (load_translated),
      .deliver_present     (load_present),
      .commit_skid         (commit_skid),
      .commit_skid_tag     (commit_skid_tag),
      .commit_direct       (commit_direct),
      .commit_direct_tag   (commit_direct_tag),
      .read_skid           (read_skid),
      .read_skid_tag       (read_skid_tag),
      .read_direct         (read_direct),
      .translated_valid    (translated_valid),
      .translated_tag      (translated_tag),
      .replayed_valid      (replayed_valid),
      .replayed_tag        (replayed_tag),
      .retire_valid        (retire_valid[s]),
      .retire_tag          (retire_tag[s]),
      .grant               (grant[s]),
      .granted             (grant_q[s]),
      .req_granted         (req_granted[s]),
      .req_waiting         (req_waiting[s]),
      .head_replay_granted (head_replay_granted[s]),
      .head_replay_waiting (head_replay_waiting[s]),
      .op_kind             (stream_kind[s]),
      .op_tag              (stream_tag[s]),
      .op_read_tag         (stream_read_tag[s]),
      .op_bank             (stream_bank[s]),
      .issued_count        (issued_count[s]),
      .issued_offset       (issued_offset[s]),
      .issued_chunk_end    (issued_chunk_end[s]),
      .issued_split        (issued_split[s]),
      .issued_rotation     (issued_rotation[s]),
      .issued_block        (issued_block[s]),
      .issued_takes_page   (issued_takes_page[s]),
      .issued_late_page    (issued_late_page[s]),
      .issued_payload      (stream_payload[s])
    );
  end

  // Read bank choice. prepare_bank_q is the bank of the requests prepared now,
  // read two cycles later, and request_bank_q that of the registered requests,
  // read next cycle. The banks alternate, but the bank prepared now is read once
  // more when the other skid ends this cycle fuller and either holds eight beats
  // or three streams asked for this bank last cycle, so that two still ask. A
  // bank is never read three cycles running, which the reorder buffer's early
  // presence mark relies on.
  //
  // The eight is one below the skid depth. A repeat that no stream asks for costs
  // the drain a cycle, so a bank is repeated without asks only when the other
  // skid is about to fill.
  logic       outside_run;
  logic [3:0] kept_prepared;
  logic [3:0] kept_other;
  logic       push_prepared;
  logic       push_other;
  logic [1:0] asks;
  logic       asks_q;
  logic       repeat_bank;

  localparam logic [3:0] SKID_NEARLY_FULL = 4'd8;

  function automatic logic wants_repeat(
    input logic [3:0] fill_other,
    input logic [3:0] fill_prepared,
    input logic       asked
  );
    return (fill_other > fill_prepared) & ((fill_other >= SKID_NEARLY_FULL) | asked);
  endfunction

  assign outside_run   = request_bank_q != prepare_bank_q;
  assign kept_prepared = skid_kept[prepare_bank_q];
  assign kept_other    = skid_kept[~prepare_bank_q];
  assign push_prepared = skid_push[prepare_bank_q];
  assign push_other    = skid_push[~prepare_bank_q];

  // The R beat's push is known late, so it selects among the three outcomes.
  always_comb begin
    case ({push_other, push_prepared})
      2'b10:   repeat_bank = wants_repeat(kept_other + 4'd1, kept_prepared, asks_q);
      2'b01:   repeat_bank = wants_repeat(kept_other, kept_prepared + 4'd1, asks_q);
      default: repeat_bank = wants_repeat(kept_other, kept_prepared, asks_q);
    endcase
    repeat_bank = repeat_bank & outside_run;
  end

  // Three requests now leave two for the same bank after this grant. Outside a
  // run, that bank is the one prepared in the next cycle.
  always_comb begin
    asks = 2'd0;
    for (int s = 0; s < N; s++) begin
      if (req_q[s] && (asks != 2'd3)) begin
        asks = asks + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_bank_q <= 1'b1;
      prepare_bank_q <= 1'b0;
      asks_q         <= 1'b0;
    end else begin
      request_bank_q <= prepare_bank_q;
      prepare_bank_q <= prepare_bank_q ^ ~repeat_bank;
      asks_q         <= (asks == 2'd3) & outside_run;
    end
  end

  assign next_read_bank  = request_bank_q;
  assign later_read_bank = prepare_bank_q;

  // commits to the bank that the requests prepared now will read
  assign read_skid     = prepare_bank_q ? commit_skid[1] : commit_skid[0];
  assign read_skid_tag = prepare_bank_q ? commit_skid_tag[1] : commit_skid_tag[0];
  assign read_direct   = prepare_bank_q ? commit_direct[1] : commit_direct[0];

  // Arbiter. Its inputs are the request flops themselves, and the grant only
  // selects each stream's prepared next state, so the loop holds one AND-OR
  // of the requests and a multiplexer.
  logic [N-1:0] arbiter_grant;

  rr_arbiter #(.WIDTH(N)) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (req_q),
    .advance (~hold),
    .grant   (arbiter_grant),
    .any     ()
  );

  assign grant = arbiter_grant & {N{~hold}};

  logic [N-1:0] req_next;
  logic [N-1:0] head_replay_next;
  logic [N-1:0] req_replay_next;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      req_next[s]         = grant[s] ? req_granted[s] : req_waiting[s];
      head_replay_next[s] = grant[s] ? head_replay_granted[s] : head_replay_waiting[s];
      req_replay_next[s]  = grant[s] ? (req_granted[s] & head_replay_granted[s])
                                     : (req_waiting[s] & head_replay_waiting[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_q         <= '0;
      head_replay_q <= '0;
      req_replay_q  <= '0;
      replay_any_q  <= 1'b0;
      replay_none_q <= 1'b1;
    end else begin
      req_q         <= req_next;
      head_replay_q <= head_replay_next;
      req_replay_q  <= req_replay_next;
      replay_any_q  <= |req_replay_next;
      replay_none_q <= ~|req_replay_next;
    end
  end

  // A replay head waited while a stream without one was served. The flags
  // are kept a cycle and judged against the registered grant, so the count
  // runs a cycle late and the grant stays off the counter.
  logic [N-1:0] head_replay_last_q;
  logic         replay_any_last_q;
  logic         replay_wait;

  assign replay_wait = replay_any_last_q & |(grant_q & ~head_replay_last_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_replay_last_q <= '0;
      replay_any_last_q  <= 1'b0;
      count_replay_wait  <= '0;
    end else begin
      head_replay_last_q <= head_replay_q;
      replay_any_last_q  <= replay_any_q;
      if (replay_wait) begin
        count_replay_wait <= count_replay_wait + 32'd1;
      end
    end
  end

  // Operation register. The grant loads only what addresses the reorder
  // buffer in the next cycle; the rest of the operation, its payload and its
  // status are taken from the granted stream in that cycle by the registered
  // grant, which keeps the grant's load small.
  logic [1:0]   grant_kind;
  logic [7:0]   grant_tag;
  logic [7:0]   grant_read_tag;
  logic         grant_bank;
  logic [7:0]   page_tag_q;

  always_comb begin
    grant_kind     = '0;
    grant_tag      = '0;
    grant_read_tag = '0;
    grant_bank     = '0;
    for (int s = 0; s < N; s++) begin
      if (grant[s]) begin
        grant_kind     = grant_kind | stream_kind[s];
        grant_tag      = grant_tag | stream_tag[s];
        grant_read_tag = grant_read_tag | stream_read_tag[s];
        grant_bank     = grant_bank | stream_bank[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      grant_q  <= '0;
    end else begin
      op_valid <= |grant;
      grant_q  <= grant;
    end
  end

  always_ff @(posedge clk) begin
    op_kind    <= grant_kind;
    op_tag     <= grant_read_tag;
    page_tag_q <= grant_tag;
    op_bank    <= grant_bank;
  end

  logic op_takes_page;
  logic op_late_page;

  always_comb begin
    op_stream     = '0;
    op_count      = '0;
    op_offset     = '0;
    op_chunk_end  = 1'b0;
    op_split      = 1'b0;
    op_rotation   = '0;
    op_block      = '0;
    op_takes_page = 1'b0;
    op_late_page  = 1'b0;
    op_payload    = '0;
    op_status     = '0;
    for (int s = 0; s < N; s++) begin
      if (grant_q[s]) begin
        op_stream     = op_stream | s[3:0];
        op_count      = op_count | issued_count[s];
        op_offset     = op_offset | issued_offset[s];
        op_chunk_end  = op_chunk_end | issued_chunk_end[s];
        op_split      = op_split | issued_split[s];
        op_rotation   = op_rotation | issued_rotation[s];
        op_block      = op_block | issued_block[s];
        op_takes_page = op_takes_page | issued_takes_page[s];
        op_late_page  = op_late_page | issued_late_page[s];
        op_payload    = op_payload | stream_payload[s];
        op_status     = op_status | copy_status[s];
      end
    end
  end

  // page address: read for a page-start operation, else the stream's page
  // register, which takes the address read for that stream. A bank 1 split
  // beat ends the page in its own block and reads the next page late, for the
  // stream's later blocks only.
  logic [N-1:0]      page_stream_q;
  logic              page_read_q;
  logic              page_late_q;
  logic [N-1:0][34:0] page_pa_q;

  assign pa_read_valid = op_valid & op_takes_page;
  assign pa_read_tag   = page_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_stream_q <= '0;
      page_read_q   <= 1'b0;
      page_late_q   <= 1'b0;
    end else begin
      page_stream_q <= grant_q;
      page_read_q   <= pa_read_valid;
      page_late_q   <= op_valid & op_late_page;
    end
  end

  always_comb begin
    op_page = '0;
    for (int s = 0; s < N; s++) begin
      if (page_stream_q[s]) begin
        op_page = op_page | page_pa_q[s];
      end
    end
    if (page_read_q && !page_late_q) begin
      op_page = pa_read_data;
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_page
    always_ff @(posedge clk) begin
      if (page_read_q && page_stream_q[s]) begin
        page_pa_q[s] <= pa_read_data;
      end
    end
  end

  // window loads: pick, read the tag's flags and link, deliver
  logic [N-1:0] load_grant;
  logic         load_any;
  logic [3:0]   load_pick_stream;
  logic [7:0]   load_pick_tag;

  rr_arbiter #(.WIDTH(N)) u_load_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (load_want),
    .advance (1'b1),
    .grant   (load_grant),
    .any     (load_any)
  );

  assign load_select = load_grant;

  always_comb begin
    load_pick_stream = '0;
    load_pick_tag    = '0;
    for (int s = 0; s < N; s++) begin
      if (load_grant[s]) begin
        load_pick_stream = load_pick_stream | s[3:0];
        load_pick_tag    = load_pick_tag | load_tag[s];
      end
    end
  end

  assign load_read_tag = load1_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      load1_valid_q <= 1'b0;
    end else begin
      load1_valid_q <= load_any;
    end
  end

  always_ff @(posedge clk) begin
    load1_stream_q <= load_pick_stream;
    load1_tag_q    <= load_pick_tag;
  end

  // next copy of each stream
  logic [N-1:0] copy_grant;
  logic         copy_any;
  logic [3:0]   copy_pick_stream;
  logic [7:0]   copy_pick_slot;

  rr_arbiter #(.WIDTH(N)) u_copy_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (copy_want & copy_avail),
    .advance (copy_state_q == COPY_IDLE),
    .grant   (copy_grant),
    .any     (copy_any)
  );

  always_comb begin
    copy_pick_stream = '0;
    copy_pick_slot   = '0;
    for (int s = 0; s < N; s++) begin
      if (copy_grant[s]) begin
        copy_pick_stream = copy_pick_stream | s[3:0];
        copy_pick_slot   = copy_pick_slot | copy_slot[s];
      end
    end
  end

  assign copy_take        = (copy_state_q == COPY_IDLE) & copy_any;
  assign copy_take_stream = copy_pick_stream;
  assign desc_read_valid  = (copy_state_q == COPY_READ);
  assign desc_read_slot   = copy_slot_q;

  // descriptor fields
  logic [48:0] desc_src;
  logic [48:0] desc_dst;
  logic [31:0] desc_length;
  logic        desc_release;
  logic [48:0] desc_sem;
  logic [31:0] desc_payload;
  logic [32:0] desc_beat_sum;
  logic [5:0]  desc_end;
  logic [5:0]  desc_dst_end;
  logic [11:0] desc_last_byte;

  assign desc_release   = desc_read_data[4];
  assign desc_src       = desc_read_data[56:8];
  assign desc_dst       = desc_read_data[105:57];
  assign desc_length    = desc_read_data[137:106];
  assign desc_sem       = desc_read_data[186:138];
  assign desc_payload   = desc_read_data[218:187];
  assign desc_beat_sum  = {27'd0, desc_src[5:0]} + {1'b0, desc_length} + 33'd63;
  assign desc_end       = desc_src[5:0] + desc_length[5:0];
  assign desc_dst_end   = desc_dst[5:0] + desc_length[5:0];
  assign desc_last_byte = desc_dst[11:0] + desc_length[11:0] - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_state_q  <= COPY_IDLE;
      copy_stream_q <= '0;
      copy_slot_q   <= '0;
    end else begin
      case (copy_state_q)
        COPY_IDLE: begin
          if (copy_any) begin
            copy_state_q  <= COPY_READ;
            copy_stream_q <= copy_pick_stream;
            copy_slot_q   <= copy_pick_slot;
          end
        end
        COPY_READ: begin
          if (desc_read_ready) begin
            copy_state_q <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (desc_read_done) begin
            copy_state_q <= COPY_CALC;
          end
        end
        default: begin
          copy_state_q <= COPY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((copy_state_q == COPY_WAIT) && desc_read_done) begin
      calc_phase_q       <= (desc_length != 32'd0) ? PHASE_DATA : PHASE_RELEASE;
      calc_src_q         <= desc_src[6:0];
      calc_dst_q         <= desc_dst[11:0];
      calc_beats_q       <= desc_beat_sum[32:6];
      calc_end_q         <= {(desc_end == 6'd0), desc_end};
      calc_rotation_q    <= desc_dst[5:0] - desc_src[5:0];
      calc_back_q        <= desc_src[5:0] - desc_dst[5:0];
      calc_flush_q       <= (desc_length != 32'd0) & (desc_dst_end != 6'd0);
      calc_flush_block_q <= desc_last_byte[11:6];
      calc_flush_end_q   <= desc_dst_end;
      calc_release_q     <= desc_release;
      calc_payload_q     <= desc_payload;
      calc_sem_q         <= desc_sem[11:3];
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
      a_grant_one_hot: assert ($onehot0(grant));
      a_grant_requested: assert ((grant & ~req_q) == '0);
      a_replay_flags: assert (replay_none_q == ~replay_any_q);
      a_replay_requests: assert (req_replay_q == (req_q & head_replay_q));
    end
  end

endmodule
