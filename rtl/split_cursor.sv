// Split cursor of one stream: the current copy's addresses and bytes left, and
// the next chunk's length and read, computed a cycle ahead from them. The cut
// stage advances the cursor and writes it back. Where a destination page ends
// inside a source beat, only one of the two chunks that share the beat reads
// it: the later one if the copy starts in the beat and the beat is in bank 1,
// or if the copy ends in the beat, and the earlier one otherwise.
module split_cursor (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // copy load
  input  logic         load,
  input  logic [7:0]   load_slot,
  input  logic [255:0] load_desc,

  // cursor written back by the cut stage
  input  logic         advance,
  input  logic [48:0]  advance_src,
  input  logic [48:0]  advance_dst,
  input  logic [31:0]  advance_left,
  input  logic         advance_data_end,

  output logic         active,
  output logic         first,
  output logic         fence,
  output logic [48:0]  chunk_src,
  output logic [48:0]  chunk_dst,
  output logic [31:0]  chunk_left,
  output logic [7:0]   chunk_slot,
  output logic [7:0]   chunk_length,
  output logic         chunk_data_end,
  output logic         chunk_two_beats,
  output logic         chunk_read,
  output logic         chunk_skip,
  output logic         chunk_release,
  output logic         chunk_page_start,
  output logic         chunk_last
);

  logic        active_q;
  logic        first_q;
  logic        fence_q;
  logic        release_q;
  logic        release_next_q;
  logic [48:0] src_q;
  logic [48:0] dst_q;
  logic [31:0] left_q;
  logic [7:0]  slot_q;
  logic [48:3] sem_q;

  logic [7:0]  length_q;
  logic        data_end_q;
  logic        two_beats_q;
  logic        page_start_q;
  logic        keeps_shared_q;
  logic        gives_shared_q;
  logic        skip_q;

  // descriptor fields
  logic [31:0] desc_length;
  logic        desc_empty;

  assign desc_length = load_desc[137:106];
  assign desc_empty  = (desc_length == 32'd0);

  // next chunk: min(bytes left, to the 128-byte source block end, to the page end)
  logic [7:0]  src_room;
  logic [12:0] dst_room;
  logic [7:0]  room;
  logic [7:0]  length;
  logic        left_small;
  logic [7:0]  src_reach;

  assign src_room   = 8'd128 - {1'b0, src_q[6:0]};
  assign dst_room   = 13'd4096 - {1'b0, dst_q[11:0]};
  assign room       = (dst_room < {5'd0, src_room}) ? dst_room[7:0] : src_room;
  assign left_small = (left_q[31:8] == 24'd0) & (left_q[7:0] < room);
  assign length     = left_small ? left_q[7:0] : room;
  assign src_reach  = {1'b0, src_q[6:0]} + length;

  // A chunk cut at the page end shares its last source beat with the next
  // chunk when the source and destination differ inside the block. Its length
  // is then dst_room, so the tests below take that and stay off the length
  // multiplexer.
  logic       page_cut;
  logic       shared_end;
  logic [5:0] shared_offset;
  logic [7:0] shared_reach;
  logic       copy_ends_in_beat;
  logic       copy_starts_in_beat;

  assign page_cut            = (dst_room < {5'd0, src_room}) & ({19'd0, dst_room} < left_q);
  assign shared_end          = page_cut & (src_q[5:0] != dst_q[5:0]);
  assign shared_offset       = src_q[5:0] - dst_q[5:0];
  assign shared_reach        = {1'b0, dst_room[6:0]} + 8'd64 - {2'd0, shared_offset};
  assign copy_ends_in_beat   = (left_q[31:8] == 24'd0) & (left_q[7:0] <= shared_reach);
  assign copy_starts_in_beat = first_q & src_q[6] & (({2'd0, src_q[5:0]} + {1'b0, dst_room[6:0]}) < 8'd64);

  always_ff @(posedge clk) begin
    length_q       <= length;
    data_end_q     <= ({24'd0, length} == left_q);
    two_beats_q    <= ~src_q[6] & (src_reach > 8'd64);
    page_start_q   <= first_q | (dst_q[11:0] == 12'd0);
    keeps_shared_q <= shared_end & ~copy_ends_in_beat & ~copy_starts_in_beat;
    gives_shared_q <= shared_end & (copy_ends_in_beat | copy_starts_in_beat);
  end

  // state
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q       <= 1'b0;
      first_q        <= 1'b0;
      fence_q        <= 1'b0;
      release_q      <= 1'b0;
      release_next_q <= 1'b0;
      skip_q         <= 1'b0;
    end else if (load) begin
      active_q       <= 1'b1;
      first_q        <= 1'b1;
      fence_q        <= load_desc[5];
      release_q      <= load_desc[4];
      release_next_q <= desc_empty;
      skip_q         <= 1'b0;
    end else if (advance) begin
      first_q <= 1'b0;
      skip_q  <= keeps_shared_q & ~release_next_q;
      if (release_next_q) begin
        active_q <= 1'b0;
      end else if (advance_data_end) begin
        active_q       <= release_q;
        release_next_q <= release_q;
      end
    end
  end

  // Addresses and counts load only at a copy load or a cut; a release chunk
  // takes the semaphore address with bits 2:0 cleared for both VAs.
  logic cursor_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | advance | reset),
    .test_enable (scan_en),
    .gated_clk   (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (load) begin
      src_q  <= desc_empty ? {load_desc[186:141], 3'b000} : load_desc[56:8];
      dst_q  <= desc_empty ? {load_desc[186:141], 3'b000} : load_desc[105:57];
      left_q <= desc_length;
      slot_q <= load_slot;
      sem_q  <= load_desc[186:141];
    end else begin
      left_q <= advance_left;
      src_q  <= advance_data_end ? {sem_q, 3'b000} : advance_src;
      dst_q  <= advance_data_end ? {sem_q, 3'b000} : advance_dst;
    end
  end

  assign active           = active_q;
  assign first            = first_q;
  assign fence            = fence_q;
  assign chunk_src        = src_q;
  assign chunk_dst        = dst_q;
  assign chunk_left       = left_q;
  assign chunk_slot       = slot_q;
  assign chunk_length     = length_q;
  assign chunk_data_end   = data_end_q & ~release_next_q;
  assign chunk_release    = release_next_q;
  assign chunk_two_beats  = two_beats_q & ~release_next_q & ~skip_q & ~gives_shared_q;
  assign chunk_read       = ~release_next_q & (two_beats_q | ~(skip_q | gives_shared_q));
  assign chunk_skip       = skip_q;
  assign chunk_page_start = page_start_q | release_next_q;
  assign chunk_last       = release_next_q | (data_end_q & ~release_q);

endmodule
