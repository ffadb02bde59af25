// Fault log: builds one 128-bit record per translation fault or AXI error into
// the fault buffer at the chunk's tag, sends unsent records on the fault port,
// and takes replays. A record's VAs are rebuilt from the chunk table's request
// half and the descriptor. An accepted replay reads its record back and hands
// the same request to translation; an error record frees its tag once sent.
module fault_log (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_gate,

  // translation faults
  input  logic          xlate_valid,
  output logic          xlate_ready,
  input  logic [7:0]    xlate_tag,
  input  logic [3:0]    xlate_stream,
  input  logic [7:0]    xlate_code,
  input  logic          xlate_release,

  // AXI errors at retirement
  input  logic          error_valid,
  output logic          error_ready,
  input  logic [7:0]    error_tag,
  input  logic [3:0]    error_stream,
  input  logic [1:0]    error_kind,
  input  logic [1:0]    error_resp,
  input  logic          error_release,

  // chunk table request half
  output logic          request_read_valid,
  output logic [7:0]    request_read_tag,
  input  logic          request_read_ready,
  input  logic          request_read_done,
  input  logic [7:0]    request_read_slot,
  input  logic [31:0]   request_read_left,

  // descriptor memory
  output logic          desc_read_valid,
  output logic [7:0]    desc_read_slot,
  input  logic          desc_read_ready,
  input  logic          desc_read_done,
  input  logic [255:0]  desc_read_data,

  // fault record port
  output logic          mmu_flt_valid,
  input  logic          mmu_flt_ready,
  output logic [127:0]  mmu_flt_data,

  // replay port
  input  logic          mmu_rpl_valid,
  output logic          mmu_rpl_ready,
  input  logic [15:0]   mmu_rpl_data,

  // replayed request
  output logic          replay_valid,
  input  logic          replay_ready,
  output logic [7:0]    replay_tag,
  output logic [3:0]    replay_stream,
  output logic [48:0]   replay_src,
  output logic [48:0]   replay_dst,
  output logic          replayed_valid,
  output logic [7:0]    replayed_tag,

  // tag of a sent error record
  output logic          free_valid,
  output logic [7:0]    free_tag,
  output logic [3:0]    free_stream,

  output logic [31:0]   count_faults,
  output logic [31:0]   count_replays,
  output logic [31:0]   count_replay_drops,
  output logic [31:0]   count_axi_errors
);

  import drongo_ce_pkg::*;

  // translation faults wait in a queue; an AXI error is built straight from
  // completion, which holds it
  logic        build_empty;
  logic        build_full;
  logic [22:0] build_head;
  logic        build_pop;

  assign xlate_ready = ~build_full & ~reset;

  flop_fifo #(.WIDTH(23), .DEPTH(4)) u_build_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (xlate_valid & xlate_ready),
    .push_data ({xlate_tag, xlate_stream, RECORD_TRANSLATION, xlate_code, xlate_release}),
    .pop       (build_pop),
    .head      (build_head),
    .empty     (build_empty),
    .full      (build_full),
    .count     ()
  );

  // build sequence
  localparam logic [2:0] BUILD_IDLE    = 3'd0;
  localparam logic [2:0] BUILD_REQUEST = 3'd1;
  localparam logic [2:0] BUILD_OFFSET  = 3'd2;
  localparam logic [2:0] BUILD_DESC    = 3'd3;
  localparam logic [2:0] BUILD_VA      = 3'd4;
  localparam logic [2:0] BUILD_SUM     = 3'd5;
  localparam logic [2:0] BUILD_CARRY   = 3'd6;
  localparam logic [2:0] BUILD_WRITE   = 3'd7;

  logic [2:0]   build_state_q;
  logic [7:0]   build_tag_q;
  logic [3:0]   build_stream_q;
  logic [1:0]   build_kind_q;
  logic [7:0]   build_code_q;
  logic         build_release_q;
  logic [7:0]   build_slot_q;
  logic [31:0]  build_left_q;
  logic [31:0]  build_offset_q;
  logic [48:0]  build_src_q;
  logic [48:0]  build_dst_q;
  logic         build_src_carry_q;
  logic         build_dst_carry_q;
  logic [127:0] build_record;
  logic         build_write;
  logic         build_error_q;
  logic         build_start;

  assign build_start = (build_state_q == BUILD_IDLE) & (error_valid | ~build_empty);
  assign build_pop   = (build_state_q == BUILD_IDLE) & ~error_valid & ~build_empty;
  assign error_ready = (build_state_q == BUILD_VA) & desc_read_done & build_error_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_state_q <= BUILD_IDLE;
    end else begin
      case (build_state_q)
        BUILD_IDLE: begin
          if (build_start) begin
            build_state_q <= BUILD_REQUEST;
          end
        end
        BUILD_REQUEST: begin
          if (request_read_ready) begin
            build_state_q <= BUILD_OFFSET;
          end
        end
        BUILD_OFFSET: begin
          if (request_read_done) begin
            build_state_q <= BUILD_DESC;
          end
        end
        BUILD_DESC: begin
          if (desc_read_ready) begin
            build_state_q <= BUILD_VA;
          end
        end
        BUILD_VA: begin
          if (desc_read_done) begin
            build_state_q <= BUILD_SUM;
          end
        end
        BUILD_SUM: begin
          build_state_q <= BUILD_CARRY;
        end
        BUILD_CARRY: begin
          build_state_q <= BUILD_WRITE;
        end
        default: begin
          if (build_write) begin
            build_state_q <= BUILD_IDLE;
          end
        end
      endcase
    end
  end

  // which queue the record came from steers the sequence, so it resets
  always_ff @(posedge clk) begin
    if (reset) begin
      build_error_q <= 1'b0;
    end else if (build_start) begin
      build_error_q <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      if (error_valid) begin
        {build_tag_q, build_stream_q, build_kind_q, build_code_q, build_release_q} <=
          {error_tag, error_stream, error_kind, 6'd0, error_resp, error_release};
      end else begin
        {build_tag_q, build_stream_q, build_kind_q, build_code_q, build_release_q} <= build_head;
      end
    end
    if ((build_state_q == BUILD_OFFSET) && request_read_done) begin
      build_slot_q <= request_read_slot;
      build_left_q <= request_read_left;
    end
    // a release chunk's VAs are the semaphore address with bits 2:0 cleared
    if ((build_state_q == BUILD_VA) && desc_read_done) begin
      build_offset_q <= desc_read_data[137:106] - build_left_q;
      if (build_release_q) begin
        build_src_q <= {desc_read_data[186:141], 3'b000};
        build_dst_q <= {desc_read_data[186:141], 3'b000};
      end else begin
        build_src_q <= desc_read_data[56:8];
        build_dst_q <= desc_read_data[105:57];
      end
    end
    // VA plus offset, the low 32 bits and then the carry
    if ((build_state_q == BUILD_SUM) && !build_release_q) begin
      {build_src_carry_q, build_src_q[31:0]} <= {1'b0, build_src_q[31:0]} + {1'b0, build_offset_q};
      {build_dst_carry_q, build_dst_q[31:0]} <= {1'b0, build_dst_q[31:0]} + {1'b0, build_offset_q};
    end
    if ((build_state_q == BUILD_CARRY) && !build_release_q) begin
      build_src_q[48:32] <= build_src_q[48:32] + {16'd0, build_src_carry_q};
      build_dst_q[48:32] <= build_dst_q[48:32] + {16'd0, build_dst_carry_q};
    end
  end

  assign request_read_valid = (build_state_q == BUILD_REQUEST);
  assign request_read_tag   = build_tag_q;
  assign desc_read_valid    = (build_state_q == BUILD_DESC);
  assign desc_read_slot     = build_slot_q;
  assign build_record       = {7'd0, build_dst_q, build_src_q, build_release_q, build_code_q,
                               build_stream_q, build_tag_q, build_kind_q};

  // fault buffer port: build write, then replay read, then send read
  logic         ram_read;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_data;
  logic         replay_read;
  logic         send_read;
  logic         replay_read_q;
  logic         send_read_q;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_READ = 2'd1;
  localparam logic [1:0] PORT_DATA = 2'd2;
  localparam logic [1:0] PORT_HOLD = 2'd3;

  logic [1:0]   send_state_q;
  logic [1:0]   replay_state_q;
  logic         send_candidate_valid_q;
  logic [7:0]   send_candidate_q;
  logic         replay_candidate_valid_q;
  logic [7:0]   replay_candidate_q;
  logic [7:0]   send_tag_q;
  logic [7:0]   replay_read_tag_q;

  assign build_write = (build_state_q == BUILD_WRITE);
  assign replay_read = ~build_write & (replay_state_q == PORT_READ);
  assign send_read   = ~build_write & ~replay_read & (send_state_q == PORT_READ);
  assign ram_write   = build_write;
  assign ram_read    = replay_read | send_read;
  assign ram_addr    = build_write ? build_tag_q : (replay_read ? replay_read_tag_q : send_tag_q);

  sram_256x64 #(.HOLD_READ_DATA(1'b0)) u_fault_ram_lo (
    .clk        (clk),
    .read_en    (ram_read),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (build_record[63:0]),
    .read_data  (ram_data[63:0])
  );

  sram_256x64 #(.HOLD_READ_DATA(1'b0)) u_fault_ram_hi (
    .clk        (clk),
    .read_en    (ram_read),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (build_record[127:64]),
    .read_data  (ram_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_read_q <= 1'b0;
      send_read_q   <= 1'b0;
    end else begin
      replay_read_q <= replay_read;
      send_read_q   <= send_read;
    end
  end

  // unsent and pending-replay maps with registered finders
  logic [255:0] unsent_q;
  logic [255:0] pending_q;
  logic [255:0] replayable_q;
  logic         unsent_found;
  logic [7:0]   unsent_first;
  logic         pending_found;
  logic [7:0]   pending_first;

  find_first_256 u_unsent_finder (
    .bits  (unsent_q),
    .found (unsent_found),
    .index (unsent_first)
  );

  find_first_256 u_pending_finder (
    .bits  (pending_q),
    .found (pending_found),
    .index (pending_first)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      send_candidate_valid_q   <= 1'b0;
      send_candidate_q         <= '0;
      replay_candidate_valid_q <= 1'b0;
      replay_candidate_q       <= '0;
    end else begin
      send_candidate_valid_q   <= unsent_found & ~(send_read & (unsent_first == send_tag_q));
      send_candidate_q         <= unsent_first;
      replay_candidate_valid_q <= pending_found & ~(replay_read & (pending_first == replay_read_tag_q));
      replay_candidate_q       <= pending_first;
    end
  end

  // sender
  logic       flt_valid_q;
  logic       flt_sent;
  logic [1:0] flt_kind;
  logic [7:0] flt_tag;
  logic [3:0] flt_stream;

  assign mmu_flt_valid = flt_valid_q & ~port_gate;
  assign flt_sent      = mmu_flt_valid & mmu_flt_ready;
  assign flt_kind      = mmu_flt_data[1:0];
  assign flt_tag       = mmu_flt_data[9:2];
  assign flt_stream    = mmu_flt_data[13:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state_q <= PORT_IDLE;
      send_tag_q   <= '0;
      flt_valid_q  <= 1'b0;
    end else begin
      case (send_state_q)
        PORT_IDLE: begin
          if (send_candidate_valid_q) begin
            send_state_q <= PORT_READ;
            send_tag_q   <= send_candidate_q;
          end
        end
        PORT_READ: begin
          if (send_read) begin
            send_state_q <= PORT_DATA;
          end
        end
        PORT_DATA: begin
          send_state_q <= PORT_HOLD;
          flt_valid_q  <= 1'b1;
        end
        default: begin
          if (flt_sent) begin
            send_state_q <= PORT_IDLE;
            flt_valid_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_read_q) begin
      mmu_flt_data <= ram_data;
    end
  end

  assign free_valid  = flt_sent & (flt_kind != RECORD_TRANSLATION);
  assign free_tag    = flt_tag;
  assign free_stream = flt_stream;

  // replay port
  logic       rpl_valid_q;
  logic [7:0] rpl_tag_q;
  logic       rpl_taken;
  logic       rpl_accept;

  assign mmu_rpl_ready = ~port_gate;
  assign rpl_taken     = mmu_rpl_valid & mmu_rpl_ready;
  assign rpl_accept    = rpl_valid_q & replayable_q[rpl_tag_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      rpl_valid_q <= 1'b0;
    end else begin
      rpl_valid_q <= rpl_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rpl_taken) begin
      rpl_tag_q <= mmu_rpl_data[7:0];
    end
  end

  // re-issue
  logic replay_rebuilt_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_state_q    <= PORT_IDLE;
      replay_read_tag_q <= '0;
      replay_rebuilt_q  <= 1'b0;
    end else begin
      case (replay_state_q)
        PORT_IDLE: begin
          if (replay_candidate_valid_q) begin
            replay_state_q    <= PORT_READ;
            replay_read_tag_q <= replay_candidate_q;
          end
        end
        PORT_READ: begin
          if (replay_read) begin
            replay_state_q <= PORT_DATA;
          end
        end
        PORT_DATA: begin
          replay_state_q   <= PORT_HOLD;
          replay_rebuilt_q <= 1'b1;
        end
        default: begin
          if (replay_ready) begin
            replay_state_q   <= PORT_IDLE;
            replay_rebuilt_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_read_q) begin
      replay_tag    <= ram_data[9:2];
      replay_stream <= ram_data[13:10];
      replay_src    <= ram_data[71:23];
      replay_dst    <= ram_data[120:72];
    end
  end

  assign replay_valid = replay_rebuilt_q;

  // the replayed flag is set a cycle after the hand-over, off the request port's ready
  always_ff @(posedge clk) begin
    if (reset) begin
      replayed_valid <= 1'b0;
    end else begin
      replayed_valid <= replay_rebuilt_q & replay_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_rebuilt_q && replay_ready) begin
      replayed_tag <= replay_tag;
    end
  end

  // per-tag maps
  always_ff @(posedge clk) begin
    if (reset) begin
      unsent_q     <= '0;
      pending_q    <= '0;
      replayable_q <= '0;
    end else begin
      if (build_write) begin
        unsent_q[build_tag_q] <= 1'b1;
      end
      if (send_read) begin
        unsent_q[send_tag_q] <= 1'b0;
      end
      if (flt_sent && (flt_kind == RECORD_TRANSLATION)) begin
        replayable_q[flt_tag] <= 1'b1;
      end
      if (rpl_accept) begin
        replayable_q[rpl_tag_q] <= 1'b0;
        pending_q[rpl_tag_q]    <= 1'b1;
      end
      if (replay_read) begin
        pending_q[replay_read_tag_q] <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_faults       <= '0;
      count_axi_errors   <= '0;
      count_replays      <= '0;
      count_replay_drops <= '0;
    end else begin
      if (flt_sent && (flt_kind == RECORD_TRANSLATION)) begin
        count_faults <= count_faults + 32'd1;
      end
      if (flt_sent && (flt_kind != RECORD_TRANSLATION)) begin
        count_axi_errors <= count_axi_errors + 32'd1;
      end
      if (rpl_accept) begin
        count_replays <= count_replays + 32'd1;
      end
      if (rpl_valid_q && !rpl_accept) begin
        count_replay_drops <= count_replay_drops + 32'd1;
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
      a_one_record_per_tag: assert (!build_write || !unsent_q[build_tag_q]);
    end
  end

endmodule
