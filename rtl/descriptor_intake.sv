// Descriptor intake: registers each descriptor, gives it a free slot, writes it
// into the descriptor memory and links the slot to its stream's queue. The
// memory's one port serves that write first and then, in turn, the reads of the
// splitter, the drain and the fault log. Slots come back when copies retire.
module descriptor_intake #(
  parameter int NUM_STREAMS = 6
) (
  input  logic                        clk,
  input  logic                        reset,

  // descriptor port
  input  logic                        desc_valid,
  output logic                        desc_ready,
  input  logic [255:0]                desc_data,

  // stream queues toward the splitter
  output logic [NUM_STREAMS-1:0]      queue_busy,
  input  logic                        split_read_valid,
  input  logic [3:0]                  split_read_stream,
  output logic                        split_read_ready,
  output logic                        split_read_done,
  output logic [7:0]                  split_read_slot,

  // drain and fault log reads
  input  logic                        drain_read_valid,
  input  logic [7:0]                  drain_read_slot,
  output logic                        drain_read_ready,
  output logic                        drain_read_done,
  input  logic                        fault_read_valid,
  input  logic [7:0]                  fault_read_slot,
  output logic                        fault_read_ready,
  output logic                        fault_read_done,
  output logic [255:0]                read_data,

  // retired copies
  input  logic                        slot_free_valid,
  input  logic [7:0]                  slot_free,

  output logic [8:0]                  slots_free,
  output logic [31:0]                 count_bad_desc
);

  localparam int N = NUM_STREAMS;

  logic          ready_q;
  logic          accept;
  logic          held_valid_q;
  logic [255:0]  held_q;
  logic [3:0]    held_stream;
  logic          held_bad;
  logic          held_empty;
  logic          admit;

  // port register
  assign desc_ready = ready_q & ~reset;
  assign accept     = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_q <= desc_data;
    end
  end

  assign held_stream = held_q[3:0];
  assign held_bad    = ({28'd0, held_stream} >= N);
  assign held_empty  = (held_q[137:106] == 32'd0) & ~held_q[4];
  assign admit       = held_valid_q & ~held_bad & ~held_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_bad_desc <= '0;
    end else if (held_valid_q && held_bad) begin
      count_bad_desc <= count_bad_desc + 32'd1;
    end
  end

  // free slots
  logic [255:0] free_map_q;
  logic         candidate_valid_q;
  logic [7:0]   candidate_q;
  logic [255:0] search_map;
  logic         search_found;
  logic [7:0]   search_slot;
  logic [8:0]   free_count_q;
  logic [8:0]   free_count_next;

  always_comb begin
    search_map = free_map_q;
    if (candidate_valid_q) begin
      search_map[candidate_q] = 1'b0;
    end
  end

  find_first_256 u_slot_finder (
    .bits  (search_map),
    .found (search_found),
    .index (search_slot)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map_q        <= '1;
      candidate_valid_q <= 1'b0;
      candidate_q       <= '0;
    end else begin
      if (admit) begin
        free_map_q[candidate_q] <= 1'b0;
      end
      if (slot_free_valid) begin
        free_map_q[slot_free] <= 1'b1;
      end
      if (admit || !candidate_valid_q) begin
        candidate_valid_q <= search_found;
        candidate_q       <= search_slot;
      end
    end
  end

  assign free_count_next = free_count_q - {8'd0, admit} + {8'd0, slot_free_valid};

  // Ready promises a slot to the next descriptor, counting the one held now.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count_q <= 9'd256;
      ready_q      <= 1'b1;
    end else begin
      free_count_q <= free_count_next;
      ready_q      <= accept ? (free_count_next >= 9'd2) : (free_count_next >= 9'd1);
    end
  end

  assign slots_free = free_count_q;

  // memory port
  logic [2:0]  read_req;
  logic [2:0]  read_grant;
  logic [2:0]  read_grant_q;
  logic        read_any;
  logic [7:0]  read_slot;
  logic [7:0]  ram_addr;
  logic        ram_write;
  logic        ram_read;

  logic [N-1:0][7:0] head_q;
  logic [N-1:0][7:0] tail_q;
  logic [N-1:0][8:0] count_q;

  assign read_req = {fault_read_valid, drain_read_valid, split_read_valid};

  rr_arbiter #(.WIDTH(3)) u_read_arbiter (
    .clk     (clk),
    .reset   (reset),
    .req     (admit ? 3'b000 : read_req),
    .advance (1'b1),
    .grant   (read_grant),
    .any     (read_any)
  );

  logic [7:0] split_head;
  logic       held_busy;
  logic [7:0] held_tail;

  always_comb begin
    split_head = '0;
    held_busy  = 1'b0;
    held_tail  = '0;
    for (int s = 0; s < N; s++) begin
      if (split_read_stream == s[3:0]) begin
        split_head = head_q[s];
      end
      if (held_stream == s[3:0]) begin
        held_busy = (count_q[s] != 9'd0);
        held_tail = tail_q[s];
      end
    end
  end

  always_comb begin
    read_slot = '0;
    if (read_grant[0]) begin
      read_slot = split_head;
    end else if (read_grant[1]) begin
      read_slot = drain_read_slot;
    end else if (read_grant[2]) begin
      read_slot = fault_read_slot;
    end
  end

  assign ram_write = admit;
  assign ram_read  = read_any & ~admit;
  assign ram_addr  = admit ? candidate_q : read_slot;

  assign split_read_ready = read_grant[0] & ~admit;
  assign drain_read_ready = read_grant[1] & ~admit;
  assign fault_read_ready = read_grant[2] & ~admit;

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_desc_ram_lo (
    .clk        (clk),
    .read_en    (ram_read),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (held_q[127:0]),
    .read_data  (read_data[127:0])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_desc_ram_hi (
    .clk        (clk),
    .read_en    (ram_read),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (held_q[255:128]),
    .read_data  (read_data[255:128])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_grant_q <= '0;
    end else begin
      read_grant_q <= ram_read ? read_grant : 3'b000;
    end
  end

  assign split_read_done = read_grant_q[0];
  assign drain_read_done = read_grant_q[1];
  assign fault_read_done = read_grant_q[2];

  // stream queues: pop on the splitter's read, follow the link a cycle later
  logic [255:0][7:0] next_slot_q;
  logic              follow_q;
  logic [3:0]        follow_stream_q;
  logic [7:0]        follow_slot_q;
  logic [7:0]        follow_next;

  assign follow_next = next_slot_q[follow_slot_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_q <= 1'b0;
    end else begin
      follow_q <= split_read_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (split_read_ready) begin
      follow_stream_q <= split_read_stream;
      follow_slot_q   <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (split_read_ready) begin
      split_read_slot <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (admit && held_busy) begin
      next_slot_q[held_tail] <= candidate_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        logic append;
        logic pop;
        append = admit & (held_stream == s[3:0]);
        pop    = split_read_ready & (split_read_stream == s[3:0]);
        count_q[s] <= count_q[s] + {8'd0, append} - {8'd0, pop};
        if (append) begin
          tail_q[s] <= candidate_q;
        end
        if (append && (count_q[s] == 9'd0)) begin
          head_q[s] <= candidate_q;
        end else if (follow_q && (follow_stream_q == s[3:0]) && (count_q[s] != 9'd0)) begin
          head_q[s] <= follow_next;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      queue_busy[s] = (count_q[s] != 9'd0);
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
      a_slot_available: assert (!admit || candidate_valid_q);
      a_no_double_free: assert (!slot_free_valid || !free_map_q[slot_free]);
    end
  end

endmodule
