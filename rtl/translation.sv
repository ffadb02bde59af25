// Translation: sends one request per chunk to the MMU, replays first, and takes
// responses in any order. A good response of a chunk with a read queues its AR
// straight from the source page address, and a page-start chunk also writes its
// destination page address into the chunk table. A faulted response goes to the
// fault log, and a response for a tag that is not waiting is dropped and counted.
// A response is judged as it enters the queue, against the tag as it stood when
// the response was taken: its chunk flags are looked up there, and the first
// response for a waiting tag ends the wait, so a later one is a stray.
module translation #(
  parameter int NUM_STREAMS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_gate,

  // new chunks from the splitter
  input  logic                   cut_valid,
  input  logic [7:0]             cut_tag,
  input  logic [3:0]             cut_stream,
  input  logic [48:0]            cut_src,
  input  logic [48:0]            cut_dst,
  output logic [2:0]             queue_count,

  // replays from the fault log
  input  logic                   replay_valid,
  output logic                   replay_ready,
  input  logic [7:0]             replay_tag,
  input  logic [3:0]             replay_stream,
  input  logic [48:0]            replay_src,
  input  logic [48:0]            replay_dst,

  // request port
  output logic                   mmu_req_valid,
  input  logic                   mmu_req_ready,
  output logic [7:0]             mmu_req_tag,
  output logic [3:0]             mmu_req_stream,
  output logic [48:0]            mmu_req_src_va,
  output logic [48:0]            mmu_req_dst_va,

  // response port
  input  logic                   mmu_rsp_valid,
  output logic                   mmu_rsp_ready,
  input  logic [7:0]             mmu_rsp_tag,
  input  logic                   mmu_rsp_fault,
  input  logic [7:0]             mmu_rsp_code,
  input  logic [46:0]            mmu_rsp_src_pa,
  input  logic [46:0]            mmu_rsp_dst_pa,

  // chunk flags of the tag in the response port register
  output logic [7:0]             flags_tag,
  input  logic [3:0]             flags_stream,
  input  logic                   flags_read,
  input  logic                   flags_two_beats,
  input  logic [5:0]             flags_src_block,
  input  logic                   flags_page_start,
  input  logic                   flags_release,

  // good response
  output logic                   translated_valid,
  output logic [7:0]             translated_tag,
  output logic [3:0]             translated_stream,
  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [7:0]             ar_tag,
  output logic [46:6]            ar_addr,
  output logic                   ar_two_beats,
  output logic                   page_write_valid,
  input  logic                   page_write_ready,
  output logic [7:0]             page_write_tag,
  output logic [34:0]            page_write_pa,

  // faulted response
  output logic                   fault_valid,
  input  logic                   fault_ready,
  output logic [7:0]             fault_tag,
  output logic [3:0]             fault_stream,
  output logic [7:0]             fault_code,
  output logic                   fault_release,

  output logic [NUM_STREAMS-1:0] stream_fault,
  output logic [31:0]            count_stray_rsp
);

  localparam int N = NUM_STREAMS;

  // new request queue
  logic         queue_empty;
  logic         queue_full;
  logic [109:0] queue_head;
  logic         queue_pop;

  flop_fifo #(.WIDTH(110), .DEPTH(4)) u_request_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (cut_valid),
    .push_data ({cut_tag, cut_stream, cut_src, cut_dst}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // request port register, replays first
  logic        request_valid_q;
  logic        request_sent;
  logic        request_load;

  assign mmu_req_valid = request_valid_q & ~port_gate;
  assign request_sent  = mmu_req_valid & mmu_req_ready;
  assign request_load  = ~request_valid_q | request_sent;
  assign replay_ready  = request_load & ~reset;
  assign queue_pop     = request_load & ~replay_valid & ~queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else if (request_load) begin
      request_valid_q <= replay_valid | ~queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      if (replay_valid) begin
        mmu_req_tag    <= replay_tag;
        mmu_req_stream <= replay_stream;
        mmu_req_src_va <= replay_src;
        mmu_req_dst_va <= replay_dst;
      end else begin
        {mmu_req_tag, mmu_req_stream, mmu_req_src_va, mmu_req_dst_va} <= queue_head;
      end
    end
  end

  // response port register and queue
  logic         rsp_ready_q;
  logic         rsp_taken;
  logic         rsp_valid_q;
  logic [86:0]  rsp_q;
  logic         rsp_waiting;
  logic [101:0] rsp_entry;
  logic         rsp_fifo_empty;
  logic         rsp_fifo_full;
  logic [101:0] rsp_head;
  logic [2:0]   rsp_fifo_count;
  logic         rsp_pop;

  assign mmu_rsp_ready = rsp_ready_q & ~port_gate;
  assign rsp_taken     = mmu_rsp_valid & mmu_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_taken) begin
      rsp_q <= {mmu_rsp_tag, mmu_rsp_fault, mmu_rsp_code, mmu_rsp_src_pa[46:12], mmu_rsp_dst_pa[46:12]};
    end
  end

  // per-tag state
  logic [255:0] waiting_q;
  logic [255:0] faulted_q;

  // A request sent in the cycle the response was taken cannot be its answer.
  logic       sent_q;
  logic [7:0] sent_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= request_sent;
    end
  end

  always_ff @(posedge clk) begin
    sent_tag_q <= mmu_req_tag;
  end

  assign flags_tag   = rsp_q[86:79];
  assign rsp_waiting = waiting_q[flags_tag] & ~(sent_q & (sent_tag_q == flags_tag));
  assign rsp_entry   = {rsp_q, flags_stream, flags_read, flags_two_beats, flags_src_block, flags_page_start,
                        flags_release, rsp_waiting};

  flop_fifo #(.WIDTH(102), .DEPTH(4)) u_response_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (rsp_valid_q),
    .push_data (rsp_entry),
    .pop       (rsp_pop),
    .head      (rsp_head),
    .empty     (rsp_fifo_empty),
    .full      (rsp_fifo_full),
    .count     (rsp_fifo_count)
  );

  // Room for the response in the register and one more; a response is counted
  // whenever ready is offered, which keeps the valid pin off this path.
  logic [3:0] rsp_fill_next;

  assign rsp_fill_next = {1'b0, rsp_fifo_count} + {3'd0, rsp_valid_q} + {3'd0, rsp_ready_q}
                       - {3'd0, rsp_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_ready_q <= 1'b1;
    end else begin
      rsp_ready_q <= (rsp_fill_next <= 4'd2);
    end
  end

  // queue head
  logic [7:0]  head_tag;
  logic        head_fault;
  logic [7:0]  head_code;
  logic [34:0] head_src_page;
  logic [34:0] head_dst_page;
  logic [3:0]  head_stream;
  logic        head_read;
  logic        head_two_beats;
  logic [5:0]  head_src_block;
  logic        head_page_start;
  logic        head_release;
  logic        head_waiting;
  logic        head_faulted;

  assign {head_tag, head_fault, head_code, head_src_page, head_dst_page, head_stream, head_read, head_two_beats,
          head_src_block, head_page_start, head_release, head_waiting} = rsp_head;

  // action stage
  logic        act_valid_q;
  logic [7:0]  act_tag_q;
  logic        act_fault_q;
  logic [7:0]  act_code_q;
  logic [34:0] act_src_page_q;
  logic [34:0] act_dst_page_q;
  logic        act_stray_q;
  logic        act_faulted_q;
  logic [3:0]  act_stream_q;
  logic        act_read_q;
  logic        act_two_beats_q;
  logic [5:0]  act_src_block_q;
  logic        act_page_start_q;
  logic        act_release_q;
  logic        act_good;
  logic        act_bad;
  logic        act_done;
  logic        act_ar_ok;

  assign head_faulted = faulted_q[head_tag];

  assign act_good  = act_valid_q & ~act_stray_q & ~act_fault_q;
  assign act_bad   = act_valid_q & ~act_stray_q & act_fault_q;
  assign act_ar_ok = ~act_read_q | ar_ready;
  assign act_done  = act_valid_q & (act_stray_q
                   | (act_bad & fault_ready)
                   | (act_good & act_ar_ok & (~act_page_start_q | page_write_ready)));
  assign rsp_pop   = ~rsp_fifo_empty & (~act_valid_q | act_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      act_valid_q <= 1'b0;
    end else if (~act_valid_q | act_done) begin
      act_valid_q <= ~rsp_fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      act_tag_q        <= head_tag;
      act_fault_q      <= head_fault;
      act_code_q       <= head_code;
      act_src_page_q   <= head_src_page;
      act_dst_page_q   <= head_dst_page;
      act_stray_q      <= ~head_waiting;
      act_faulted_q    <= head_faulted;
      act_stream_q     <= head_stream;
      act_read_q       <= head_read;
      act_two_beats_q  <= head_two_beats;
      act_src_block_q  <= head_src_block;
      act_page_start_q <= head_page_start;
      act_release_q    <= head_release;
    end
  end

  // outputs of the action stage
  assign translated_valid  = act_good & act_done;
  assign translated_tag    = act_tag_q;
  assign translated_stream = act_stream_q;

  assign ar_valid     = act_good & act_read_q & (~act_page_start_q | page_write_ready);
  assign ar_tag       = act_tag_q;
  assign ar_addr      = {act_src_page_q, act_src_block_q};
  assign ar_two_beats = act_two_beats_q;

  assign page_write_valid = act_good & act_page_start_q & act_ar_ok;
  assign page_write_tag   = act_tag_q;
  assign page_write_pa    = act_dst_page_q;

  assign fault_valid   = act_bad;
  assign fault_tag     = act_tag_q;
  assign fault_stream  = act_stream_q;
  assign fault_code    = act_code_q;
  assign fault_release = act_release_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= '0;
      faulted_q <= '0;
    end else begin
      if (request_sent) begin
        waiting_q[mmu_req_tag] <= 1'b1;
      end
      if (rsp_valid_q && rsp_waiting) begin
        waiting_q[flags_tag] <= 1'b0;
      end
      if (act_done && !act_stray_q) begin
        faulted_q[act_tag_q] <= act_fault_q;
      end
    end
  end

  // streams with a faulted chunk not yet translated again
  logic [N-1:0][8:0] fault_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_count_q <= '0;
      stream_fault  <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic hit;
        logic [8:0] next_count;
        hit        = act_done & ~act_stray_q & (act_stream_q == s[3:0]);
        next_count = fault_count_q[s];
        if (hit && act_fault_q && !act_faulted_q) begin
          next_count = next_count + 9'd1;
        end else if (hit && !act_fault_q && act_faulted_q) begin
          next_count = next_count - 9'd1;
        end
        fault_count_q[s] <= next_count;
        stream_fault[s]  <= (next_count != 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_stray_rsp <= '0;
    end else if (act_done && act_stray_q) begin
      count_stray_rsp <= count_stray_rsp + 32'd1;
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
      a_request_room: assert (!(cut_valid && queue_full && !queue_pop));
      a_response_room: assert (!(rsp_valid_q && rsp_fifo_full && !rsp_pop));
    end
  end

endmodule
