// Completion: each W beat's retire code (chunks finished in its block, and
// whether a chunk runs on past it) is queued per stream when its AW is issued,
// and its finished chunks are credited to the stream when its B returns. The retire
// engine then retires one chunk a cycle, round-robin over streams, following
// each stream's chunk links: it frees the tag (or first hands it to the fault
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

  // per-stream queues of retire codes, in AW order; a B pops its stream's
  // code, which is registered with the B before it is credited
  logic [N-1:0][1:0] queue_head;
  logic [N-1:0]      b_pop;
  logic [1:0]        popped_code;

  for (genvar s = 0; s < N; s++) begin : g_counts
    assign b_pop[s] = b_valid_q & (b_stream_q == s[3:0]);

    flop_fifo #(.WIDTH(2), .DEPTH(DEPTH)) u_counts (
      .clk       (clk),
      .reset     (reset),
      .push      (aw_issued & (aw_issued_stream == s[3:0])),
      .push_data (aw_issued_retire),
      .pop       (b_pop[s]),
      .head      (queue_head[s]),
      .empty     (),
      .full      (),
      .count     ()
    );
  end

  always_comb begin
    popped_code = '0;
    for (int s = 0; s < N; s++) begin
      if (b_stream_q == s[3:0]) begin
        popped_code = queue_head[s];
      end
    end
  end

  logic       credit_valid_q;
  logic [3:0] credit_stream_q;
  logic [1:0] credit_resp_q;
  logic [1:0] credit_code_q;
  logic [1:0] b_count;
  logic [1:0] b_span;
  logic [1:0] b_resp;
  logic [N-1:0] b_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      credit_stream_q <= b_stream_q;
      credit_resp_q   <= b_resp_q;
      credit_code_q   <= popped_code;
    end
  end

  // chunks finished, and chunks with a byte in the block
  assign b_count = (credit_code_q == 2'd3) ? 2'd1 : credit_code_q;
  assign b_span  = ((credit_code_q == 2'd0) || (credit_code_q == 2'd1)) ? 2'd1 : 2'd2;
  assign b_resp  = credit_resp_q;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      b_hit[s] = credit_valid_q & (credit_stream_q == s[3:0]);
    end
  end

  // Operations between the grant and their B, so that the queues never fill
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
                   - {6'd0, b_pop[s]};
        outstanding_q[s] <= next_count;
        credit_ok[s]     <= (next_count <= 7'(DEPTH - 4));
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

  // Failed writes, per stream, as intervals of chunk numbers (counted as the
  // chunks are credited) with the write response; same-response intervals that
  // touch are joined.
  localparam int ERRORS = 4;

  logic [N-1:0][ERRORS-1:0][7:0] error_start_q;
  logic [N-1:0][ERRORS-1:0][7:0] error_end_q;
  logic [N-1:0][ERRORS-1:0][1:0] error_resp_q;
  logic [N-1:0][1:0]             error_head_q;
  logic [N-1:0][2:0]             error_count_q;

  // write error of the chunk at the read stage: inside the oldest interval
  logic [N-1:0][7:0] error_into;
  logic [N-1:0][7:0] error_length;
  logic              write_error;
  logic [1:0]        write_resp;
  logic              write_error_last;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      error_into[s]   = retired_q[s] - error_start_q[s][error_head_q[s]];
      error_length[s] = error_end_q[s][error_head_q[s]] - error_start_q[s][error_head_q[s]];
    end
  end

  always_comb begin
    write_error      = 1'b0;
    write_resp       = 2'd0;
    write_error_last = 1'b0;
    for (int s = 0; s < N; s++) begin
      if (read_stream_q == s[3:0]) begin
        write_error      = (error_count_q[s] != 3'd0) & (error_into[s] < error_length[s]);
        write_resp       = error_resp_q[s][error_head_q[s]];
        write_error_last = write_error & (error_into[s] == error_length[s] - 8'd1);
      end
    end
  end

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

  // per-stream credits, chunk lists, write errors and copy status
  logic [N-1:0][1:0] status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credited_q    <= '0;
      retired_q     <= '0;
      chunks_q      <= '0;
      pointer_valid <= '0;
      pointer_tag   <= '0;
      error_head_q  <= '0;
      error_count_q <= '0;
      status_q      <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic       retire_here;
        logic       append_here;
        logic [1:0] tail;
        logic [7:0] start;
        logic [7:0] stop;
        logic       join_tail;
        logic       overlap;
        logic       touch;
        logic       covered;
        logic [2:0] count;

        retire_here = read_done & (read_stream_q == s[3:0]);
        append_here = append_valid & (append_stream == s[3:0]);

        if (b_hit[s]) begin
          credited_q[s] <= credited_q[s] + {6'd0, b_count};
        end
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

        // A failed write is charged to every chunk with a byte in its block:
        // the chunks it finishes and the one that runs on past it. A full
        // queue joins the new interval to the last one.
        count = error_count_q[s];
        if (retire_here && write_error_last) begin
          error_head_q[s] <= error_head_q[s] + 2'd1;
          count = count - 3'd1;
        end
        // Intervals stay disjoint: a chunk already in the last one keeps that
        // write's response.
        if (b_hit[s] && (b_resp != 2'd0)) begin
          tail      = error_head_q[s] + error_count_q[s][1:0] - 2'd1;
          start     = credited_q[s];
          stop      = credited_q[s] + {6'd0, b_span};
          overlap   = (count != 3'd0) & ((start - error_start_q[s][tail])
                                         < (error_end_q[s][tail] - error_start_q[s][tail]));
          touch     = (count != 3'd0) & ((start - error_start_q[s][tail])
                                         == (error_end_q[s][tail] - error_start_q[s][tail]));
          covered   = overlap & ((stop - error_start_q[s][tail])
                                 <= (error_end_q[s][tail] - error_start_q[s][tail]));
          join_tail = (count != 3'd0)
                    & ((count == 3'(ERRORS)) | ((error_resp_q[s][tail] == b_resp) & (overlap | touch)));
          if (join_tail) begin
            if (!covered) begin
              error_end_q[s][tail] <= stop;
            end
          end else if (!covered) begin
            error_start_q[s][tail + 2'd1] <= overlap ? error_end_q[s][tail] : start;
            error_end_q[s][tail + 2'd1]   <= stop;
            error_resp_q[s][tail + 2'd1]  <= b_resp;
            count = count + 3'd1;
          end
        end
        error_count_q[s] <= count;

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
