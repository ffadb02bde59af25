// Completion: each W beat's retire code (chunks finished in its block, and
// whether a chunk runs on past it) is queued per stream when its AW is issued,
// and its finished chunks are credited to the stream when its B returns. The
// credit step follows each stream's chunk links one chunk a cycle and marks a
// failed write's response on the tag of every chunk with a byte in its block.
// The retire engine then retires one chunk a cycle, round-robin over streams,
// following the links again: it frees the tag (or first hands it to the fault
// log for an error record), keeps the copy's error status for its release, and
// frees the descriptor slot at the copy's last chunk.
module completion #(
  parameter int NUM_STREAMS = 6
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        port_gate,

  // write responses
  input  logic                        axi_bvalid,
  output logic                        axi_bready,
  input  logic [3:0]                  axi_bid,
  input  logic [1:0]                  axi_bresp,

  // issued AWs
  input  logic                        aw_issued,
  input  logic [3:0]                  aw_issued_stream,
  input  logic [1:0]                  aw_issued_retire,

  // drain operations in flight
  input  logic                        grant_valid,
  input  logic [3:0]                  grant_stream,
  input  logic                        drop_valid,
  input  logic [3:0]                  drop_stream,
  output logic [NUM_STREAMS-1:0]      credit_ok,

  // chunks cut
  input  logic                        append_valid,
  input  logic [3:0]                  append_stream,
  input  logic [7:0]                  append_tag,

  // link of the chunk being credited
  output logic [7:0]                  credit_tag,
  input  logic [7:0]                  credit_link,

  // flags of the retiring chunk
  output logic [7:0]                  flags_tag,
  input  logic                        flags_last,
  input  logic                        flags_release,
  input  logic [7:0]                  flags_link,
  input  logic [1:0]                  flags_read_resp,

  // retirement
  output logic                        retire_valid,
  output logic [3:0]                  retire_stream,
  output logic [7:0]                  retire_tag,
  output logic                        free_valid,
  output logic [7:0]                  free_tag,
  output logic [3:0]                  free_stream,
  output logic                        error_valid,
  input  logic                        error_ready,
  output logic [7:0]                  error_tag,
  output logic [3:0]                  error_stream,
  output logic [1:0]                  error_kind,
  output logic [1:0]                  error_resp,
  output logic                        error_release,
  output logic                        copy_done_valid,
  output logic [3:0]                  copy_done_stream,

  // toward the drain
  output logic [NUM_STREAMS-1:0]      pointer_valid,
  output logic [NUM_STREAMS-1:0][7:0] pointer_tag,
  output logic [NUM_STREAMS-1:0][1:0] copy_status,

  output logic [31:0]                 count_copies
);

  import drongo_ce_pkg::*;

  localparam int N     = NUM_STREAMS;
  localparam int DEPTH = 64;

  // B port register
  logic       b_valid_q;
  logic [3:0] b_stream_q;
  logic [1:0] b_resp_q;
  logic       b_taken;

  assign axi_bready = ~port_gate;
  assign b_taken    = axi_bvalid & axi_bready;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= b_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (b_taken) begin
      b_stream_q <= axi_bid;
      b_resp_q   <= axi_bresp;
    end
  end

  // Per-stream write queues in AW order: the retire code of each write, and its
  // B response once the B has returned. The credit step takes them from there.
  logic [N-1:0][DEPTH-1:0][1:0] write_code_q;
  logic [N-1:0][DEPTH-1:0][1:0] write_resp_q;
  logic [N-1:0][5:0]            push_ptr_q;
  logic [N-1:0][5:0]            answer_ptr_q;
  logic [N-1:0][5:0]            credit_ptr_q;
  logic [N-1:0][6:0]            answered_q;
  logic [N-1:0][1:0]            credit_pop;

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (aw_issued && (aw_issued_stream == s[3:0])) begin
        write_code_q[s][push_ptr_q[s]] <= aw_issued_retire;
      end
      if (b_valid_q && (b_stream_q == s[3:0])) begin
        write_resp_q[s][answer_ptr_q[s]] <= b_resp_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_ptr_q   <= '0;
      answer_ptr_q <= '0;
      credit_ptr_q <= '0;
      answered_q   <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic answer_here;
        answer_here = b_valid_q & (b_stream_q == s[3:0]);
        if (aw_issued && (aw_issued_stream == s[3:0])) begin
          push_ptr_q[s] <= push_ptr_q[s] + 6'd1;
        end
        if (answer_here) begin
          answer_ptr_q[s] <= answer_ptr_q[s] + 6'd1;
        end
        credit_ptr_q[s] <= credit_ptr_q[s] + {4'd0, credit_pop[s]};
        answered_q[s]   <= answered_q[s] + {6'd0, answer_here} - {5'd0, credit_pop[s]};
      end
    end
  end

  // Operations between the grant and their credit step, so that the queues
  // never fill
  logic [N-1:0][6:0] outstanding_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
      credit_ok     <= '1;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic [6:0] next_count;
        next_count = outstanding_q[s]
                   + {6'd0, grant_valid & (grant_stream == s[3:0])}
                   - {6'd0, drop_valid & (drop_stream == s[3:0])}
                   - {5'd0, credit_pop[s]};
        outstanding_q[s] <= next_count;
        credit_ok[s]     <= (next_count <= 7'(DEPTH - 4));
      end
    end
  end

  // Credit step: one stream a cycle, round-robin. It credits the chunks that
  // the stream's oldest answered write finishes, one a cycle, following the
  // stream's chunk links from the tag of its oldest chunk not yet credited, so
  // a write that finishes two chunks takes two cycles. A write that finishes
  // no chunk moves no pointer, so it is taken together with the next answered
  // write, which keeps the step ahead of one write a cycle. A failed write marks
  // every chunk with a byte in its block.
  logic [N-1:0][7:0] credit_tag_q;
  logic [N-1:0][8:0] uncredited_q;
  logic [N-1:0]      credit_second_q;
  logic [N-1:0]      credit_ready;
  logic [N-1:0]      credit_pick;
  logic              credit_any;
  logic [3:0]        credit_stream;
  logic [1:0]        credit_code;
  logic [1:0]        credit_resp;
  logic [1:0]        credit_next_code;
  logic [1:0]        credit_next_resp;
  logic              credit_two_answered;
  logic              credit_second;
  logic [7:0]        credit_head_tag;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      credit_ready[s] = (answered_q[s] != 7'd0);
    end
  end

  rr_arbiter #(.WIDTH(N)) u_credit_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (credit_ready),
    .advance (1'b1),
    .grant   (credit_pick),
    .any     (credit_any)
  );

  always_comb begin
    credit_stream   = '0;
    credit_code         = '0;
    credit_resp         = '0;
    credit_next_code    = '0;
    credit_next_resp    = '0;
    credit_two_answered = 1'b0;
    credit_second       = 1'b0;
    credit_head_tag = '0;
    for (int s = 0; s < N; s++) begin
      if (credit_pick[s]) begin
        credit_stream   = credit_stream | s[3:0];
        credit_code         = credit_code | write_code_q[s][credit_ptr_q[s]];
        credit_resp         = credit_resp | write_resp_q[s][credit_ptr_q[s]];
        credit_next_code    = credit_next_code | write_code_q[s][credit_ptr_q[s] + 6'd1];
        credit_next_resp    = credit_next_resp | write_resp_q[s][credit_ptr_q[s] + 6'd1];
        credit_two_answered = credit_two_answered | (answered_q[s] >= 7'd2);
        credit_second       = credit_second | credit_second_q[s];
        credit_head_tag = credit_head_tag | credit_tag_q[s];
      end
    end
  end

  assign credit_tag = credit_head_tag;

  // The write whose chunks are credited (the second of a pair), the chunks it
  // finishes, and whether the next chunk also has a byte in its block
  logic       credit_pair;
  logic [1:0] credit_last_code;
  logic [1:0] credit_last_resp;
  logic       b_span_two;
  logic       credit_advance;
  logic       credit_done;
  logic       credit_first_failed;
  logic       credit_last_failed;
  logic       credit_failed;
  logic [1:0] credit_failed_resp;
  logic       credit_next_failed;

  assign credit_pair      = ~credit_second & (credit_code == 2'd0) & credit_two_answered;
  assign credit_last_code = credit_pair ? credit_next_code : credit_code;
  assign credit_last_resp = credit_pair ? credit_next_resp : credit_resp;
  assign b_span_two       = (credit_last_code == 2'd2) | (credit_last_code == 2'd3);
  assign credit_advance   = credit_any & (credit_second | (credit_last_code != 2'd0));
  assign credit_done      = credit_any & (credit_second | (credit_last_code != 2'd2));

  // the oldest chunk's mark keeps the first failed write's response
  assign credit_first_failed = credit_any & ~credit_second & (credit_resp != 2'd0);
  assign credit_last_failed  = credit_any & credit_pair & (credit_next_resp != 2'd0);
  assign credit_failed       = credit_first_failed | credit_last_failed;
  assign credit_failed_resp  = credit_first_failed ? credit_resp : credit_next_resp;
  assign credit_next_failed  = credit_any & ~credit_second & (credit_last_resp != 2'd0) & b_span_two;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      credit_pop[s] = credit_pick[s] ? ({1'b0, credit_pair} + {1'b0, credit_done}) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_second_q <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (credit_pick[s]) begin
          credit_second_q[s] <= ~credit_second & (credit_last_code == 2'd2);
        end
      end
    end
  end

  // Retire engine: pick a stream, read its chunk's flags and follow the link
  // (read stage), then free the tag or hand it to the fault log (act stage).
  // The read stage holds while the act stage waits for the fault log.
  logic [N-1:0][7:0] credited_q;
  logic [N-1:0][7:0] retired_q;
  logic [N-1:0][8:0] chunks_q;
  logic [N-1:0]      read_busy;
  logic [N-1:0]      candidate;
  logic [N-1:0]      pick;
  logic              pick_any;
  logic [3:0]        pick_stream;
  logic [7:0]        pick_tag;
  logic              read_valid_q;
  logic [3:0]        read_stream_q;
  logic [7:0]        read_tag_q;
  logic              read_done;
  logic              act_valid_q;
  logic [3:0]        act_stream_q;
  logic [7:0]        act_tag_q;
  logic              act_last_q;
  logic              act_release_q;
  logic [1:0]        act_read_resp_q;
  logic              act_write_error_q;
  logic [1:0]        act_write_resp_q;
  logic              act_error;
  logic              act_stall;
  logic              act_done;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      read_busy[s] = read_valid_q & (read_stream_q == s[3:0]);
      candidate[s] = (credited_q[s] != retired_q[s]) & pointer_valid[s] & ~read_busy[s];
    end
  end

  rr_arbiter #(.WIDTH(N)) u_retire_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     ((read_valid_q & ~read_done) ? '0 : candidate),
    .advance (1'b1),
    .grant   (pick),
    .any     (pick_any)
  );

  always_comb begin
    pick_stream = '0;
    pick_tag    = '0;
    for (int s = 0; s < N; s++) begin
      if (pick[s]) begin
        pick_stream = pick_stream | s[3:0];
        pick_tag    = pick_tag | pointer_tag[s];
      end
    end
  end

  assign read_done = read_valid_q & ~act_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else if (!read_valid_q || read_done) begin
      read_valid_q <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any && (!read_valid_q || read_done)) begin
      read_stream_q <= pick_stream;
      read_tag_q    <= pick_tag;
    end
  end

  assign flags_tag = read_tag_q;

  // a release chunk has no read, and its tag may hold an older chunk's response
  logic [1:0] read_resp;

  assign read_resp = flags_release ? 2'd0 : flags_read_resp;

  // read stage: retirement as the splitter and the drain see it
  assign retire_valid  = read_done;
  assign retire_stream = read_stream_q;
  assign retire_tag    = read_tag_q;

  // Failed writes, marked per tag a cycle after the credit step; the first
  // failed write of a chunk gives its response. A tag is cleared when it is
  // given out again.
  logic       mark_valid_q;
  logic [7:0] mark_tag_q;
  logic       mark_next_q;
  logic [7:0] mark_next_tag_q;
  logic [1:0] mark_resp_q;
  logic [1:0] mark_next_resp_q;
  logic [255:0]      write_error_q;
  logic [255:0][1:0] error_resp_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid_q <= 1'b0;
      mark_next_q  <= 1'b0;
    end else begin
      mark_valid_q <= credit_failed;
      mark_next_q  <= credit_next_failed;
    end
  end

  always_ff @(posedge clk) begin
    mark_tag_q      <= credit_head_tag;
    mark_next_tag_q <= credit_link;
    mark_resp_q      <= credit_failed_resp;
    mark_next_resp_q <= credit_last_resp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_error_q <= '0;
    end else begin
      if (mark_valid_q) begin
        write_error_q[mark_tag_q] <= 1'b1;
      end
      if (mark_next_q) begin
        write_error_q[mark_next_tag_q] <= 1'b1;
      end
      if (append_valid) begin
        write_error_q[append_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid_q && !write_error_q[mark_tag_q]) begin
      error_resp_q[mark_tag_q] <= mark_resp_q;
    end
    if (mark_next_q && !write_error_q[mark_next_tag_q]) begin
      error_resp_q[mark_next_tag_q] <= mark_next_resp_q;
    end
  end

  // write error of the chunk at the read stage
  logic       write_error;
  logic [1:0] write_resp;

  assign write_error = write_error_q[read_tag_q];
  assign write_resp  = error_resp_q[read_tag_q];

  // act stage
  always_ff @(posedge clk) begin
    if (reset) begin
      act_valid_q <= 1'b0;
    end else if (!act_stall) begin
      act_valid_q <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      act_stream_q      <= read_stream_q;
      act_tag_q         <= read_tag_q;
      act_last_q        <= flags_last;
      act_release_q     <= flags_release;
      act_read_resp_q   <= read_resp;
      act_write_error_q <= write_error;
      act_write_resp_q  <= write_resp;
    end
  end

  assign act_error = (act_read_resp_q != 2'd0) | act_write_error_q;
  assign act_stall = act_valid_q & act_error & ~error_ready;
  assign act_done  = act_valid_q & ~act_stall;

  assign free_valid  = act_done & ~act_error;
  assign free_tag    = act_tag_q;
  assign free_stream = act_stream_q;

  assign error_valid   = act_valid_q & act_error;
  assign error_tag     = act_tag_q;
  assign error_stream  = act_stream_q;
  assign error_kind    = (act_read_resp_q != 2'd0) ? RECORD_READ : RECORD_WRITE;
  assign error_resp    = (act_read_resp_q != 2'd0) ? act_read_resp_q : act_write_resp_q;
  assign error_release = act_release_q;

  assign copy_done_valid  = act_done & act_last_q;
  assign copy_done_stream = act_stream_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_copies <= '0;
    end else if (copy_done_valid) begin
      count_copies <= count_copies + 32'd1;
    end
  end

  // per-stream credits, chunk lists and copy status
  logic [N-1:0][1:0] status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credited_q    <= '0;
      retired_q     <= '0;
      chunks_q      <= '0;
      pointer_valid <= '0;
      pointer_tag   <= '0;
      credit_tag_q  <= '0;
      uncredited_q  <= '0;
      status_q      <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic retire_here;
        logic append_here;
        logic credit_here;

        retire_here = read_done & (read_stream_q == s[3:0]);
        append_here = append_valid & (append_stream == s[3:0]);
        credit_here = credit_advance & credit_pick[s];

        // credit pointer follows the links
        if (credit_here) begin
          credited_q[s] <= credited_q[s] + 8'd1;
          if (uncredited_q[s] >= 9'd2) begin
            credit_tag_q[s] <= credit_link;
          end else if (append_here) begin
            credit_tag_q[s] <= append_tag;
          end
        end else if (append_here && (uncredited_q[s] == 9'd0)) begin
          credit_tag_q[s] <= append_tag;
        end
        uncredited_q[s] <= uncredited_q[s] + {8'd0, append_here} - {8'd0, credit_here};
        if (retire_here) begin
          retired_q[s] <= retired_q[s] + 8'd1;
        end
        chunks_q[s] <= chunks_q[s] + {8'd0, append_here} - {8'd0, retire_here};

        // retire pointer follows the links
        if (retire_here) begin
          if (chunks_q[s] >= 9'd2) begin
            pointer_tag[s] <= flags_link;
          end else if (append_here) begin
            pointer_tag[s] <= append_tag;
          end else begin
            pointer_valid[s] <= 1'b0;
          end
        end else if (append_here && (chunks_q[s] == 9'd0)) begin
          pointer_valid[s] <= 1'b1;
          pointer_tag[s]   <= append_tag;
        end

        // Copy status for the release write, kept as the pointer moves, so it
        // is complete when the release reaches the pointer.
        if (retire_here) begin
          if (flags_last) begin
            status_q[s] <= 2'b00;
          end else begin
            status_q[s] <= status_q[s] | {write_error, read_resp != 2'd0};
          end
        end
      end
    end
  end

  assign copy_status = status_q;

  // assertions count from the first reset
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_retire_has_credit: assert (!read_done || (credited_q[read_stream_q] != retired_q[read_stream_q]));
    end
  end

endmodule
