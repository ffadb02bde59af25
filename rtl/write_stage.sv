// Write path from the align stage to AXI4 AW and W. Each beat queues its AW on
// entry; its data goes to the W register and a short flop FIFO, or, once that
// path is full, to the staging memory, which then takes every arrival until it
// has drained. The memory is written only by arrivals and read only in cycles
// without one, so hold stops the drain early enough for the memory to empty
// just before granted beats arrive again.
module write_stage #(
  // Hold is a register that gates the drain's grant directly, and a granted
  // beat passes five registers on its way here: the drain's operation
  // register, two in the align stage and two in the rotator. Five beats may
  // therefore still arrive after the cycle that sets hold.
  parameter int IN_FLIGHT  = 5,
  parameter int FIFO_DEPTH = 3,
  parameter int STAGE_ROWS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_hold,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_first_byte,
  input  logic [5:0]   in_last_byte,
  input  logic [46:0]  in_addr,
  input  logic [3:0]   in_stream,
  input  logic [1:0]   in_retire,
  output logic         hold,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [46:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,

  output logic         aw_issued,
  output logic [3:0]   aw_issued_stream,
  output logic [1:0]   aw_issued_retire
);

  // The backlog limit is what one beat a cycle needs (the W register and the
  // beats in flight), and the memory rows hold one beat more. The AW queue has
  // four entries beyond that limit, so that random AW stalls seldom hold the
  // drain while W stalls as well. Arrivals are forecast one cycle early as
  // well as on time, so a drain one stage shorter still finds the memory
  // empty.
  localparam int FLOP_DEPTH    = FIFO_DEPTH + 1;
  localparam int BACKLOG_LIMIT = IN_FLIGHT + 1;
  localparam int AW_DEPTH      = BACKLOG_LIMIT + 4;
  localparam int EARLIEST      = IN_FLIGHT - 1;
  localparam int STAGE_BITS    = $clog2(STAGE_ROWS);
  localparam int FIFO_BITS     = $clog2(FIFO_DEPTH + 1);
  localparam int AW_BITS       = $clog2(AW_DEPTH + 1);
  localparam int COUNT_BITS    = $clog2(FLOP_DEPTH + STAGE_ROWS + 2 * IN_FLIGHT + 4);
  localparam int AW_WIDTH      = 41 + 4 + 2;

  logic port_block;

  assign port_block = reset | reset_hold;

  // W register
  logic         w_valid_q;
  logic [511:0] w_data_inverted_q;
  logic [63:0]  w_strb_inverted_q;
  logic         w_fire;
  logic         w_take;
  logic         w_load;
  logic         w_clk;

  // flop FIFO behind it
  logic [511:0]          fifo_data [FIFO_DEPTH];
  logic [5:0]            fifo_first [FIFO_DEPTH];
  logic [5:0]            fifo_last [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_head_q;
  logic [FIFO_DEPTH-1:0] fifo_tail_q;
  logic [FIFO_BITS-1:0]  fifo_count_q;
  logic [FIFO_DEPTH-1:0] fifo_head_next;
  logic [FIFO_BITS-1:0]  fifo_count_next;
  logic                  fifo_empty;
  logic                  fifo_push;
  logic                  fifo_pop;

  // W source, one-hot
  logic [FIFO_DEPTH-1:0] load_from_fifo_q;
  logic                  load_from_path_q;
  logic [FIFO_DEPTH-1:0] run_from_fifo_q;
  logic                  run_from_read_q;
  logic                  run_from_in_q;
  logic [511:0]          load_data;
  logic [5:0]            load_first;
  logic [5:0]            load_last;
  logic [63:0]           load_strb;

  // flop path input, one beat a cycle
  logic         path_room;
  logic         path_push;
  logic [511:0] path_data;
  logic [5:0]   path_first;
  logic [5:0]   path_last;
  logic         arrival_to_path;

  // staging memory as a FIFO
  logic [STAGE_BITS-1:0] stage_wr_ptr_q;
  logic [STAGE_BITS-1:0] stage_rd_ptr_q;
  logic [STAGE_BITS:0]   stage_count_q;
  logic [STAGE_ROWS-1:0] stage_first_zero_q;
  logic [STAGE_ROWS-1:0] stage_last_full_q;
  logic                  read_pending_q;
  logic                  read_first_zero_q;
  logic                  read_last_full_q;
  logic                  stage_empty;
  logic                  stage_room;
  logic [STAGE_BITS:0]   stage_count_next;
  logic                  stage_read;
  logic                  stage_write;
  logic [5:0]            stage_addr;
  logic [511:0]          stage_write_data;
  logic [511:0]          stage_read_data;
  logic [5:0]            read_first;
  logic [5:0]            read_last;

  // AW queue behind the AW register
  logic                aw_valid_q;
  logic [AW_WIDTH-1:0] aw_inverted_q;
  logic [AW_WIDTH-1:0] aw_q;
  logic [AW_WIDTH-1:0] aw_entry [AW_DEPTH];
  logic [AW_DEPTH-1:0] aw_head_q;
  logic [AW_DEPTH-1:0] aw_tail_q;
  logic [AW_BITS-1:0]  aw_count_q;
  logic                aw_queued_q;
  logic [AW_BITS-1:0]  aw_count_next;
  logic [AW_WIDTH-1:0] aw_in;
  logic [AW_WIDTH-1:0] aw_head;
  logic                aw_fire;
  logic                aw_take;
  logic                aw_push;
  logic                aw_pop;
  logic                aw_issued_q;
  logic [3:0]          aw_issued_stream_q;
  logic [1:0]          aw_issued_retire_q;

  // drain hold
  logic                  hold_q;
  logic [IN_FLIGHT-1:0]  open_history_q;
  logic [IN_FLIGHT-1:0]  open;
  logic [EARLIEST-1:0]   arrive;
  logic [COUNT_BITS-1:0] backlog_q;
  logic [COUNT_BITS-1:0] aw_backlog_q;
  logic [COUNT_BITS-1:0] backlog_next;
  logic [COUNT_BITS-1:0] aw_backlog_next;
  logic [COUNT_BITS-1:0] grant_change;
  logic [COUNT_BITS-1:0] backlog_base;
  logic [COUNT_BITS-1:0] aw_backlog_base;
  logic                  backlog_over;
  logic                  aw_backlog_over;
  logic [STAGE_BITS+1:0] lead;
  logic [STAGE_BITS+1:0] best_lead;
  logic                  drains_if_idle;
  logic                  drains_if_write;
  logic                  drains_if_read;
  logic                  stage_holds;

  // flop path occupancy: the W register is always filled before the FIFO
  assign w_fire      = axi_wvalid & axi_wready;
  assign w_take      = ~w_valid_q | w_fire;
  assign fifo_empty  = fifo_count_q == '0;
  assign path_room   = (fifo_count_q != FIFO_BITS'(FIFO_DEPTH)) | w_fire;
  assign stage_empty = stage_count_q == '0;

  // An arrival goes behind anything in the memory or on its way out of it.
  // The memory is read only when nothing arrives and the read beat is sure of
  // a place in the flop path in the next cycle.
  assign stage_room      = w_take ? (3'(fifo_count_q) + 3'(read_pending_q) < 3'(FLOP_DEPTH))
                                  : (3'(fifo_count_q) + 3'(read_pending_q) < 3'(FIFO_DEPTH));
  assign arrival_to_path = in_valid & stage_empty & ~read_pending_q & path_room;
  assign stage_write     = in_valid & ~arrival_to_path;
  assign stage_read      = ~in_valid & ~stage_empty & stage_room;
  assign path_push       = read_pending_q | arrival_to_path;

  always_comb begin
    path_data  = (stage_read_data & {512{read_pending_q}}) | (in_data & {512{~read_pending_q}});
    path_first = read_pending_q ? read_first : in_first_byte;
    path_last  = read_pending_q ? read_last : in_last_byte;
  end

  // W register and its FIFO
  assign fifo_pop        = w_take & ~fifo_empty;
  assign fifo_push       = path_push & ~(w_take & fifo_empty);
  assign w_load          = w_take & (~fifo_empty | read_pending_q | (in_valid & stage_empty));
  assign fifo_head_next  = fifo_pop ? {fifo_head_q[FIFO_DEPTH-2:0], fifo_head_q[FIFO_DEPTH-1]} : fifo_head_q;
  assign fifo_count_next = fifo_count_q + FIFO_BITS'(fifo_push) - FIFO_BITS'(fifo_pop);

  // The W selects are registers of their own, ahead of 512 loads each, and
  // the byte run has a copy that also tells the read beat from the arrival,
  // so that the strobe decode starts early.
  always_comb begin
    load_data  = path_data & {512{load_from_path_q}};
    load_first = (read_first & {6{run_from_read_q}}) | (in_first_byte & {6{run_from_in_q}});
    load_last  = (read_last & {6{run_from_read_q}}) | (in_last_byte & {6{run_from_in_q}});
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      load_data  = load_data | (fifo_data[i] & {512{load_from_fifo_q[i]}});
      load_first = load_first | (fifo_first[i] & {6{run_from_fifo_q[i]}});
      load_last  = load_last | (fifo_last[i] & {6{run_from_fifo_q[i]}});
    end
  end

  // strobes from the byte run
  for (genvar k = 0; k < 64; k++) begin : g_strb
    assign load_strb[k] = (6'(k) >= load_first) & (6'(k) <= load_last);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid_q        <= 1'b0;
      fifo_head_q      <= FIFO_DEPTH'(1);
      fifo_tail_q      <= FIFO_DEPTH'(1);
      fifo_count_q     <= '0;
      load_from_fifo_q <= '0;
      load_from_path_q <= 1'b1;
      run_from_fifo_q  <= '0;
      run_from_read_q  <= 1'b0;
      run_from_in_q    <= 1'b1;
    end else begin
      if (w_take) begin
        w_valid_q <= ~fifo_empty | path_push;
      end
      if (fifo_push) begin
        fifo_tail_q <= {fifo_tail_q[FIFO_DEPTH-2:0], fifo_tail_q[FIFO_DEPTH-1]};
      end
      fifo_head_q      <= fifo_head_next;
      fifo_count_q     <= fifo_count_next;
      load_from_fifo_q <= fifo_head_next & {FIFO_DEPTH{fifo_count_next != '0}};
      load_from_path_q <= fifo_count_next == '0;
      run_from_fifo_q  <= fifo_head_next & {FIFO_DEPTH{fifo_count_next != '0}};
      run_from_read_q  <= (fifo_count_next == '0) & stage_read;
      run_from_in_q    <= (fifo_count_next == '0) & ~stage_read;
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load | reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  // The kit's flops have only an inverting output, so the W register holds
  // the complement of its beat and drives the pins without an inverter.
  always_ff @(posedge w_clk) begin
    w_data_inverted_q <= ~load_data;
    w_strb_inverted_q <= ~load_strb;
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         fifo_clk;
    logic [511:0] data_q;
    logic [5:0]   first_q;
    logic [5:0]   last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((fifo_push & fifo_tail_q[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      data_q  <= path_data;
      first_q <= path_first;
      last_q  <= path_last;
    end

    assign fifo_data[i]  = data_q;
    assign fifo_first[i] = first_q;
    assign fifo_last[i]  = last_q;
  end

  // Staging memory. A row keeps its beat's byte run in bytes that carry no
  // strobe: the first byte's index in byte 0 unless the run starts there, the
  // last byte's index in byte 63 unless it ends there. Two flags a row say
  // which of the two were written.
  always_comb begin
    stage_write_data = in_data;
    if (in_first_byte != 6'd0) begin
      stage_write_data[5:0] = in_first_byte;
    end
    if (in_last_byte != 6'd63) begin
      stage_write_data[509:504] = in_last_byte;
    end
  end

  // Only an arrival writes and only a cycle without one reads, so the address
  // is picked by in_valid alone.
  assign stage_addr = 6'(in_valid ? stage_wr_ptr_q : stage_rd_ptr_q);

  sram_64x256 #(
    .HOLD_READ_DATA (1'b0)
  ) u_stage_ram_lo (
    .clk        (clk),
    .read_en    (stage_read),
    .write_en   (stage_write),
    .addr       (stage_addr),
    .write_data (stage_write_data[255:0]),
    .read_data  (stage_read_data[255:0])
  );

  sram_64x256 #(
    .HOLD_READ_DATA (1'b0)
  ) u_stage_ram_hi (
    .clk        (clk),
    .read_en    (stage_read),
    .write_en   (stage_write),
    .addr       (stage_addr),
    .write_data (stage_write_data[511:256]),
    .read_data  (stage_read_data[511:256])
  );

  assign stage_count_next = stage_write ? stage_count_q + 1'b1 : (stage_read ? stage_count_q - 1'b1 : stage_count_q);
  assign read_first       = read_first_zero_q ? 6'd0 : stage_read_data[5:0];
  assign read_last        = read_last_full_q ? 6'd63 : stage_read_data[509:504];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_wr_ptr_q <= '0;
      stage_rd_ptr_q <= '0;
      stage_count_q  <= '0;
      read_pending_q <= 1'b0;
    end else begin
      if (stage_write) begin
        stage_wr_ptr_q <= stage_wr_ptr_q + 1'b1;
      end
      if (stage_read) begin
        stage_rd_ptr_q <= stage_rd_ptr_q + 1'b1;
      end
      stage_count_q  <= stage_count_next;
      read_pending_q <= stage_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_first_zero_q[stage_wr_ptr_q] <= in_first_byte == 6'd0;
      stage_last_full_q[stage_wr_ptr_q]  <= in_last_byte == 6'd63;
    end
    if (stage_read) begin
      read_first_zero_q <= stage_first_zero_q[stage_rd_ptr_q];
      read_last_full_q  <= stage_last_full_q[stage_rd_ptr_q];
    end
  end

  // AW queue
  assign aw_fire       = axi_awvalid & axi_awready;
  assign aw_take       = ~aw_valid_q | aw_fire;
  assign aw_in         = {in_addr[46:6], in_stream, in_retire};
  assign aw_pop        = aw_take & aw_queued_q;
  assign aw_push       = in_valid & ~(aw_take & ~aw_queued_q);
  assign aw_count_next = aw_count_q + AW_BITS'(aw_push) - AW_BITS'(aw_pop);

  always_comb begin
    aw_head = '0;
    for (int i = 0; i < AW_DEPTH; i++) begin
      aw_head = aw_head | (aw_entry[i] & {AW_WIDTH{aw_head_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid_q  <= 1'b0;
      aw_head_q   <= AW_DEPTH'(1);
      aw_tail_q   <= AW_DEPTH'(1);
      aw_count_q  <= '0;
      aw_queued_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_valid_q <= aw_queued_q | in_valid;
      end
      if (aw_pop) begin
        aw_head_q <= {aw_head_q[AW_DEPTH-2:0], aw_head_q[AW_DEPTH-1]};
      end
      if (aw_push) begin
        aw_tail_q <= {aw_tail_q[AW_DEPTH-2:0], aw_tail_q[AW_DEPTH-1]};
      end
      aw_count_q  <= aw_count_next;
      aw_queued_q <= aw_count_next != '0;
    end
  end

  // complement, as in the W register
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_inverted_q <= ~(aw_queued_q ? aw_head : aw_in);
    end
  end

  assign aw_q = ~aw_inverted_q;

  for (genvar i = 0; i < AW_DEPTH; i++) begin : g_aw
    logic                aw_clk;
    logic [AW_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((aw_push & aw_tail_q[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (aw_clk)
    );

    always_ff @(posedge aw_clk) begin
      entry_q <= aw_in;
    end

    assign aw_entry[i] = entry_q;
  end

  // AW handshakes for the completion unit
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_issued_q <= 1'b0;
    end else begin
      aw_issued_q <= aw_fire;
    end
  end

  always_ff @(posedge clk) begin
    aw_issued_stream_q <= aw_q[5:2];
    aw_issued_retire_q <= aw_q[1:0];
  end

  // Grants that may still arrive: open[j] is set when hold was low j cycles
  // ago, and a beat granted then lands IN_FLIGHT cycles later, or one earlier.
  assign open = {open_history_q[IN_FLIGHT-2:0], ~hold_q};

  always_comb begin
    for (int k = 0; k < EARLIEST; k++) begin
      arrive[k] = |open[IN_FLIGHT-1-k -: IN_FLIGHT-EARLIEST+1];
    end
  end

  // Memory drain forecast over the cycles before a beat granted in the next
  // cycle can land. Until the memory is empty with no read on its way, each
  // arrival is written behind it and every other cycle reads, as if W took a
  // beat each cycle. It therefore drains when, counted from the first of those
  // cycles, the free cycles once lead the arrivals by one more than its rows.
  always_comb begin
    lead      = '0;
    best_lead = '0;
    for (int k = 0; k < EARLIEST; k++) begin
      lead = arrive[k] ? lead - 1'b1 : lead + 1'b1;
      if (!lead[STAGE_BITS+1] && (lead > best_lead)) begin
        best_lead = lead;
      end
    end
  end

  // The forecast is made from registers for each thing the memory can do in
  // this cycle, and picked late.
  assign drains_if_read  = best_lead >= (STAGE_BITS + 2)'(stage_count_q);
  assign drains_if_idle  = best_lead >= (STAGE_BITS + 2)'(stage_count_q) + 1'b1;
  assign drains_if_write = best_lead >= (STAGE_BITS + 2)'(stage_count_q) + (STAGE_BITS + 2)'(2);
  // An arrival that goes to the flop path leaves the memory idle and empty.
  assign stage_holds     = in_valid ? ~(stage_empty & ~read_pending_q & path_room) & ~drains_if_write
                                    : ~stage_empty & (stage_room ? ~drains_if_read : ~drains_if_idle);

  // Backlogs: beats in the unit (or AWs not yet issued) plus grants of the
  // last IN_FLIGHT cycles, kept as running counts.
  assign grant_change    = (hold_q ? COUNT_BITS'(0) : COUNT_BITS'(1)) - COUNT_BITS'(open_history_q[IN_FLIGHT-1]);
  assign backlog_base    = backlog_q + grant_change;
  assign aw_backlog_base = aw_backlog_q + grant_change;
  assign backlog_next    = backlog_base + COUNT_BITS'(in_valid) - COUNT_BITS'(w_fire);
  assign aw_backlog_next = aw_backlog_base + COUNT_BITS'(in_valid) - COUNT_BITS'(aw_fire);

  // limit checks on the registered part, picked by the late handshakes
  function automatic logic over_limit(input logic [COUNT_BITS-1:0] base, input logic arrival, input logic leaving,
                                      input int limit);
    logic over;
    case ({arrival, leaving})
      2'b10:   over = base >= COUNT_BITS'(limit);
      2'b01:   over = base > COUNT_BITS'(limit + 1);
      default: over = base > COUNT_BITS'(limit);
    endcase
    return over;
  endfunction

  assign backlog_over    = over_limit(backlog_base, in_valid, w_fire, BACKLOG_LIMIT);
  assign aw_backlog_over = over_limit(aw_backlog_base, in_valid, aw_fire, AW_DEPTH);

  // Hold when a backlog would pass what one beat a cycle needs, or while the
  // memory holds beats that would not be read out before the next grant lands.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q         <= 1'b0;
      open_history_q <= '0;
      backlog_q      <= '0;
      aw_backlog_q   <= '0;
    end else begin
      hold_q         <= backlog_over | aw_backlog_over | stage_holds;
      open_history_q <= open;
      backlog_q      <= backlog_next;
      aw_backlog_q   <= aw_backlog_next;
    end
  end

  // ports
  assign hold             = hold_q;
  assign axi_awvalid      = aw_valid_q & ~port_block;
  assign axi_awaddr       = {aw_q[AW_WIDTH-1:6], 6'b0};
  assign axi_awid         = aw_q[5:2];
  assign axi_awlen        = 8'd0;
  assign axi_awsize       = 3'd6;
  assign axi_awburst      = 2'd1;
  assign axi_wvalid       = w_valid_q & ~port_block;
  assign axi_wdata        = ~w_data_inverted_q;
  assign axi_wstrb        = ~w_strb_inverted_q;
  assign axi_wlast        = 1'b1;
  assign aw_issued        = aw_issued_q;
  assign aw_issued_stream = aw_issued_stream_q;
  assign aw_issued_retire = aw_issued_retire_q;

  // overflow and bookkeeping checks, from the first reset on
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_stage_room: assert (!(stage_write && stage_count_q == (STAGE_BITS + 1)'(STAGE_ROWS)));
      a_stage_port: assert (!(stage_write && stage_read));
      a_fifo_room: assert (!(fifo_push && !fifo_pop && fifo_count_q == FIFO_BITS'(FIFO_DEPTH)));
      a_path_room: assert (!read_pending_q || path_room);
      a_path_order: assert (w_valid_q || fifo_empty);
      a_load_select: assert ($onehot({load_from_fifo_q, load_from_path_q}) && (load_from_path_q == fifo_empty) &&
                             (run_from_fifo_q == load_from_fifo_q) &&
                             (run_from_read_q == (load_from_path_q && read_pending_q)) &&
                             (run_from_in_q == (load_from_path_q && !read_pending_q)));
      a_aw_room: assert (!(aw_push && !aw_pop && aw_count_q == AW_BITS'(AW_DEPTH)));
      a_aw_queued: assert (aw_queued_q == (aw_count_q != '0));
      a_backlog: assert (backlog_q == COUNT_BITS'(w_valid_q) + COUNT_BITS'(fifo_count_q) + COUNT_BITS'(read_pending_q) +
                                      COUNT_BITS'(stage_count_q) + COUNT_BITS'($countones(open_history_q)));
      a_aw_backlog: assert (aw_backlog_q == COUNT_BITS'(aw_valid_q) + COUNT_BITS'(aw_count_q) +
                                            COUNT_BITS'($countones(open_history_q)));
      a_stage_holds: assert (stage_holds == ((stage_write | stage_read | ~stage_empty) &
                                             ~(stage_write ? drains_if_write : (stage_read ? drains_if_read : drains_if_idle))));
      a_over: assert ((backlog_over == (backlog_next > COUNT_BITS'(BACKLOG_LIMIT))) &&
                      (aw_backlog_over == (aw_backlog_next > COUNT_BITS'(AW_DEPTH))));
    end
  end

endmodule
