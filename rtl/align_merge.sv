// Align: rotates each drained beat by its copy's source-to-destination offset
// and merges it into the stream's carry, the partial destination block held
// between beats. A data operation that reaches the end of the carry's block
// emits that block and leaves the rest of the beat as the new carry; a flush
// emits the carry, and a release emits the semaphore write without touching it.
// The release word enters the rotator in place of reorder buffer data, so every
// block leaves through the one merge.
module align_merge
  import drongo_ce_pkg::*;
#(
  parameter int NUM_STREAMS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // granted operation, the cycle of its reorder buffer read
  input  logic         op_valid,
  input  logic [3:0]   op_stream,
  input  logic [1:0]   op_kind,
  input  logic [5:0]   op_offset,
  input  logic [6:0]   op_count,
  input  logic         op_chunk_end,
  input  logic         op_split,
  input  logic [5:0]   op_rotation,
  input  logic [5:0]   op_block,
  input  logic [31:0]  op_payload,
  input  logic [1:0]   op_status,

  // destination page, the cycle after
  input  logic [34:0]  op_page,

  // reorder buffer data, two cycles later
  input  logic [511:0] rob_data,

  // destination block
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_first,
  output logic [5:0]   beat_last,
  output logic [46:0]  beat_addr,
  output logic [3:0]   beat_stream,
  output logic [1:0]   beat_retire,    // chunks finished in the block, coded below

  // operation that left no block
  output logic         drop_valid,
  output logic [3:0]   drop_stream
);

  localparam int N    = NUM_STREAMS;
  localparam int SIDE = 61;

  // operation pipeline up to the rotator
  logic            stage4_valid_q;
  logic [SIDE-1:0] stage4_side_q;
  logic [5:0]      stage4_rotation_q;
  logic            stage5_valid_q;
  logic [SIDE-1:0] stage5_side_q;
  logic [34:0]     stage5_page_q;
  logic [5:0]      stage5_rotation_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid_q <= 1'b0;
      stage5_valid_q <= 1'b0;
    end else begin
      stage4_valid_q <= op_valid;
      stage5_valid_q <= stage4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage4_side_q     <= {op_split, op_stream, op_kind, op_offset, op_count, op_chunk_end, op_block,
                          op_payload, op_status};
    stage4_rotation_q <= op_rotation;
    stage5_side_q     <= stage4_side_q;
    stage5_page_q     <= op_page;
    stage5_rotation_q <= stage4_rotation_q;
  end

  logic            rotated_valid;
  logic [511:0]    rotated;
  logic [SIDE:0]    rotated_side;
  logic            stage5_release;
  logic [63:0]     stage5_word;
  logic [511:0]    rotator_data;
  logic [5:0]      rotator_shift;

  // payload in bytes 0 to 3, status in byte 4, in every 8-byte lane
  assign stage5_release = (stage5_side_q[55:54] == KIND_RELEASE);
  assign stage5_word    = {24'd0, 6'd0, stage5_side_q[1:0], stage5_side_q[33:2]};
  assign rotator_data   = stage5_release ? {8{stage5_word}} : rob_data;
  assign rotator_shift  = stage5_release ? 6'd0 : stage5_rotation_q;

  byte_rotator #(.SIDE_WIDTH(SIDE + 1)) u_rotator (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (stage5_valid_q),
    .in_data   (rotator_data),
    .in_shift  (rotator_shift),
    .in_side   ({stage5_side_q[SIDE-1:34], stage5_page_q}),
    .out_valid (rotated_valid),
    .out_data  (rotated),
    .out_side  (rotated_side)
  );

  logic [3:0]  stream;
  logic [1:0]  kind;
  logic [5:0]  offset;
  logic [6:0]  count;
  logic        chunk_end;
  logic        split;
  logic [40:0] block;
  logic [5:0]  block_index;
  logic [34:0] block_page;

  assign {split, stream, kind, offset, count, chunk_end, block_index, block_page} = rotated_side;
  assign block = {block_page, block_index};

  // carries
  logic [N-1:0][511:0] carry_data_q;
  logic [N-1:0]        carry_valid_q;
  logic [N-1:0][5:0]   carry_first_q;
  logic [N-1:0][5:0]   carry_last_q;
  logic [N-1:0][1:0]   carry_count_q;
  logic [N-1:0]        stream_hit;
  logic [511:0]        carry_data;
  logic                carry_valid;
  logic [5:0]          carry_first;
  logic [5:0]          carry_last;
  logic [1:0]          carry_count;

  always_comb begin
    carry_data  = '0;
    carry_valid = 1'b0;
    carry_first = '0;
    carry_last  = '0;
    carry_count = '0;
    for (int s = 0; s < N; s++) begin
      stream_hit[s] = rotated_valid & (stream == s[3:0]);
      if (stream == s[3:0]) begin
        carry_data  = carry_data | carry_data_q[s];
        carry_valid = carry_valid | carry_valid_q[s];
        carry_first = carry_first | carry_first_q[s];
        carry_last  = carry_last | carry_last_q[s];
        carry_count = carry_count | carry_count_q[s];
      end
    end
  end

  // merge
  logic         tail_flush;
  logic [6:0]   data_count;
  logic [6:0]   reach;
  logic         block_full;
  logic         block_exact;
  logic         spill;
  logic [511:0] merged;
  logic [5:0]   merged_first;

  // A copy's last data operation that completes no block carries its flush,
  // marked by bit 6 of the count above a partial count.
  assign tail_flush   = count[6] & |count[5:0];
  assign data_count   = tail_flush ? {1'b0, count[5:0]} : count;
  assign reach        = {1'b0, offset} + data_count;
  assign block_full   = reach[6];
  assign block_exact  = (reach == 7'd64);
  assign spill        = block_full & ~block_exact;
  assign merged_first = carry_valid ? carry_first : offset;

  // block out
  logic       is_data;
  logic       is_flush;
  logic       is_release;

  assign is_data    = (kind == KIND_DATA);
  assign is_flush   = (kind == KIND_FLUSH);
  assign is_release = (kind == KIND_RELEASE);

  // bytes from the rotator: from the offset on for data, all for a release,
  // none for a flush
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      merged[8*k +: 8] = (is_release | (is_data & (k[5:0] >= offset))) ? rotated[8*k +: 8]
                                                                        : carry_data[8*k +: 8];
    end
  end

  // Retire code of a block: 0 no chunk ends in it (one runs on), 1 one chunk
  // ends at its last byte, 2 two chunks end in it, 3 one chunk ends in it and
  // the next runs on. Completion charges a failed write to each chunk with a
  // byte in the block.
  logic [1:0] ends_in_block;
  logic       runs_on;

  // a split beat ends the first chunk at the block's last byte
  assign ends_in_block = carry_count + {1'b0, (chunk_end & block_exact) | split};
  assign runs_on       = ~((chunk_end & block_exact) | split);

  always_comb begin
    beat_valid  = rotated_valid & ((is_data & (block_full | tail_flush)) | is_flush | is_release);
    beat_data   = merged;
    beat_first  = merged_first;
    beat_last   = 6'd63;
    beat_retire = ((ends_in_block == 2'd1) && runs_on) ? 2'd3 : ends_in_block;
    if (is_flush) begin
      beat_first  = carry_first;
      beat_last   = carry_last;
      beat_retire = carry_count;
    end else if (is_data && tail_flush) begin
      beat_last   = reach[5:0] - 6'd1;
      beat_retire = carry_count + {1'b0, chunk_end};
    end else if (is_release) begin
      beat_first  = offset;
      beat_last   = offset + 6'd7;
      beat_retire = 2'd1;
    end
  end

  assign beat_addr   = {block, 6'd0};
  assign beat_stream = stream;
  assign drop_valid  = rotated_valid & is_data & ~block_full & ~tail_flush;
  assign drop_stream = stream;

  // carry update
  logic         carry_load_any;
  logic [511:0] carry_data_next;
  logic         carry_valid_next;
  logic [5:0]   carry_first_next;
  logic [5:0]   carry_last_next;
  logic [1:0]   carry_count_next;

  assign carry_load_any  = rotated_valid & is_data;
  assign carry_data_next = block_full ? rotated : merged;

  always_comb begin
    carry_valid_next = carry_valid;
    carry_first_next = carry_first;
    carry_last_next  = carry_last;
    carry_count_next = carry_count;
    if (is_data) begin
      if (tail_flush) begin
        carry_valid_next = 1'b0;
        carry_count_next = 2'd0;
      end else if (block_full) begin
        carry_valid_next = spill;
        carry_first_next = 6'd0;
        carry_last_next  = reach[5:0] - 6'd1;
        carry_count_next = {1'b0, chunk_end & spill};
      end else begin
        carry_valid_next = 1'b1;
        carry_first_next = merged_first;
        carry_last_next  = reach[5:0] - 6'd1;
        carry_count_next = carry_count + {1'b0, chunk_end};
      end
    end else if (is_flush) begin
      carry_valid_next = 1'b0;
      carry_count_next = 2'd0;
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_carry
    logic carry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((stream_hit[s] & carry_load_any) | reset),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    logic [511:0] data_q;

    always_ff @(posedge carry_clk) begin
      data_q <= carry_data_next;
    end

    assign carry_data_q[s] = data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        carry_valid_q[s] <= 1'b0;
        carry_first_q[s] <= '0;
        carry_last_q[s]  <= '0;
        carry_count_q[s] <= '0;
      end else if (stream_hit[s] && !is_release) begin
        carry_valid_q[s] <= carry_valid_next;
        carry_first_q[s] <= carry_first_next;
        carry_last_q[s]  <= carry_last_next;
        carry_count_q[s] <= carry_count_next;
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
      a_flush_has_carry: assert (!(rotated_valid && is_flush) || carry_valid);
      a_release_no_carry: assert (!(rotated_valid && is_release) || !carry_valid);
      a_retire_code: assert (!(beat_valid && is_data && !tail_flush) || !((ends_in_block == 2'd2) && runs_on));
      a_tail_retire: assert (!(beat_valid && tail_flush) || (carry_count != 2'd2) || !chunk_end);
      a_flush_ends_chunk: assert (!(rotated_valid && is_flush) || (carry_count != 2'd0));
    end
  end

endmodule
