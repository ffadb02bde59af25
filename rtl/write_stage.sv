// Write path from the align stage to AXI4 AW and W. Each beat queues its AW on
// entry; its data goes to the W register and a short flop FIFO, or, while W is
// back-pressured, to the staging memory, which is then read a beat a cycle into
// the flop path. Beats that arrive while the memory is read wait in a flop skid
// behind it, so order is kept and the memory never reads and writes together.
module write_stage #(
  parameter int IN_FLIGHT    = 6,
  parameter int RESUME_LEVEL = 5,
  parameter int FIFO_DEPTH   = 2,
  parameter int SKID_DEPTH   = 12,
  parameter int AW_DEPTH     = 16,
  parameter int STAGE_ROWS   = 16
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

  localparam int FLOP_DEPTH = FIFO_DEPTH + 1;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);
  localparam int SKID_BITS  = $clog2(SKID_DEPTH);
  localparam int AW_BITS    = $clog2(AW_DEPTH);
  localparam int STAGE_BITS = $clog2(STAGE_ROWS);
  localparam int AW_WIDTH   = 41 + 4 + 2;
  localparam int AW_LIMIT   = AW_DEPTH - IN_FLIGHT;

  logic port_block;

  // W register
  logic         w_valid_q;
  logic [511:0] w_data_q;
  logic [63:0]  w_strb_q;
  logic         w_fire;
  logic         w_take;
  logic         w_load;
  logic         w_clk;

  // flop FIFO behind the W register
  logic [511:0]         fifo_data [FIFO_DEPTH];
  logic [5:0]           fifo_first [FIFO_DEPTH];
  logic [5:0]           fifo_last [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_rd_ptr_q;
  logic [FIFO_BITS-1:0] fifo_wr_ptr_q;
  logic [FIFO_BITS:0]   fifo_count_q;
  logic                 fifo_push;
  logic                 fifo_pop;

  // flop path input, one source a cycle
  logic [2:0]   path_count;
  logic [2:0]   path_after_pop;
  logic         path_free;
  logic         path_full;
  logic         path_push;
  logic [511:0] path_data;
  logic [5:0]   path_first;
  logic [5:0]   path_last;
  logic [511:0] load_data;
  logic [5:0]   load_first;
  logic [5:0]   load_last;
  logic [63:0]  load_strb;

  // staging memory used as a FIFO
  logic [STAGE_BITS-1:0] stage_wr_ptr_q;
  logic [STAGE_BITS-1:0] stage_rd_ptr_q;
  logic [STAGE_BITS:0]   stage_count_q;
  logic [5:0]            stage_first_q [STAGE_ROWS];
  logic [5:0]            stage_last_q [STAGE_ROWS];
  logic                  read_pending_q;
  logic [5:0]            read_first_q;
  logic [5:0]            read_last_q;
  logic                  stage_nonempty;
  logic                  stage_read;
  logic                  stage_write;
  logic [5:0]            stage_addr;
  logic [511:0]          stage_write_data;
  logic [5:0]            stage_write_first;
  logic [5:0]            stage_write_last;
  logic [511:0]          stage_read_data;

  // skid behind the memory
  logic [511:0]          skid_data [SKID_DEPTH];
  logic [5:0]            skid_first [SKID_DEPTH];
  logic [5:0]            skid_last [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_rd_sel_q;
  logic [SKID_DEPTH-1:0] skid_wr_sel_q;
  logic [SKID_BITS:0]    skid_count_q;
  logic                  skid_nonempty;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  skid_to_path;
  logic                  skid_to_stage;
  logic [511:0]          skid_head_data;
  logic [5:0]            skid_head_first;
  logic [5:0]            skid_head_last;

  // arrival routing
  logic arrival_to_path;
  logic arrival_to_stage;
  logic arrival_to_skid;
  logic arrival_waits;

  // AW queue behind the AW register
  logic                aw_valid_q;
  logic [AW_WIDTH-1:0] aw_q;
  logic [AW_WIDTH-1:0] aw_entry [AW_DEPTH];
  logic [AW_BITS-1:0]  aw_rd_ptr_q;
  logic [AW_BITS-1:0]  aw_wr_ptr_q;
  logic [AW_BITS:0]    aw_count_q;
  logic [AW_BITS+1:0]  aw_total_next;
  logic [AW_WIDTH-1:0] aw_in;
  logic                aw_fire;
  logic                aw_take;
  logic                aw_push;
  logic                aw_pop;
  logic                aw_issued_q;
  logic [3:0]          aw_issued_stream_q;
  logic [1:0]          aw_issued_retire_q;

  logic [5:0] backlog_next;
  logic       hold_q;

  assign port_block = reset | reset_hold;

  // flop path occupancy
  assign w_fire         = axi_wvalid & axi_wready;
  assign path_count     = 3'(w_valid_q) + 3'(fifo_count_q);
  assign path_after_pop = path_count - 3'(w_fire);
  assign path_full      = path_after_pop >= 3'(FLOP_DEPTH);
  assign path_free      = ~read_pending_q & ~path_full;

  assign stage_nonempty = stage_count_q != '0;
  assign skid_nonempty  = skid_count_q != '0;

  // routing: flop path, then memory, then skid, then new beats
  assign stage_read       = stage_nonempty & (path_after_pop + 3'(read_pending_q) < 3'(FLOP_DEPTH));
  assign skid_to_path     = skid_nonempty & ~stage_nonempty & path_free;
  assign skid_to_stage    = skid_nonempty & ~stage_read & ~skid_to_path & (stage_nonempty | path_full);
  assign arrival_to_path  = in_valid & ~skid_nonempty & ~stage_nonempty & path_free;
  assign arrival_to_stage = in_valid & ~skid_nonempty & ~stage_read & ~arrival_to_path & (stage_nonempty | path_full);
  assign arrival_to_skid  = in_valid & ~arrival_to_path & ~arrival_to_stage;

  assign path_push   = read_pending_q | skid_to_path | arrival_to_path;
  assign stage_write = arrival_to_stage | skid_to_stage;
  assign skid_push   = arrival_to_skid;
  assign skid_pop    = skid_to_path | skid_to_stage;

  // skid head
  always_comb begin
    skid_head_data  = '0;
    skid_head_first = '0;
    skid_head_last  = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head_data  = skid_head_data | (skid_data[i] & {512{skid_rd_sel_q[i]}});
      skid_head_first = skid_head_first | (skid_first[i] & {6{skid_rd_sel_q[i]}});
      skid_head_last  = skid_head_last | (skid_last[i] & {6{skid_rd_sel_q[i]}});
    end
  end

  // flop path source
  always_comb begin
    path_data  = (stage_read_data & {512{read_pending_q}}) |
                 (skid_head_data & {512{skid_to_path}}) |
                 (in_data & {512{arrival_to_path}});
    path_first = (read_first_q & {6{read_pending_q}}) |
                 (skid_head_first & {6{skid_to_path}}) |
                 (in_first_byte & {6{arrival_to_path}});
    path_last  = (read_last_q & {6{read_pending_q}}) |
                 (skid_head_last & {6{skid_to_path}}) |
                 (in_last_byte & {6{arrival_to_path}});
  end

  // W register and its FIFO
  assign w_take    = ~w_valid_q | w_fire;
  assign fifo_pop  = w_take & (fifo_count_q != '0);
  assign fifo_push = path_push & ~(w_take & (fifo_count_q == '0));
  assign w_load    = w_take & ((fifo_count_q != '0) | path_push);

  always_comb begin
    if (fifo_count_q != '0) begin
      load_data  = fifo_data[fifo_rd_ptr_q];
      load_first = fifo_first[fifo_rd_ptr_q];
      load_last  = fifo_last[fifo_rd_ptr_q];
    end else begin
      load_data  = path_data;
      load_first = path_first;
      load_last  = path_last;
    end
  end

  // strobes from the byte run
  for (genvar k = 0; k < 64; k++) begin : g_strb
    assign load_strb[k] = (6'(k) >= load_first) & (6'(k) <= load_last);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid_q     <= 1'b0;
      fifo_rd_ptr_q <= '0;
      fifo_wr_ptr_q <= '0;
      fifo_count_q  <= '0;
    end else begin
      if (w_take) begin
        w_valid_q <= (fifo_count_q != '0) | path_push;
      end
      if (fifo_pop) begin
        fifo_rd_ptr_q <= fifo_rd_ptr_q + 1'b1;
      end
      if (fifo_push) begin
        fifo_wr_ptr_q <= fifo_wr_ptr_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + (FIFO_BITS + 1)'(fifo_push) - (FIFO_BITS + 1)'(fifo_pop);
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q <= load_data;
    w_strb_q <= load_strb;
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         fifo_clk;
    logic [511:0] data_q;
    logic [5:0]   first_q;
    logic [5:0]   last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_wr_ptr_q == FIFO_BITS'(i))),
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

  // staging memory
  assign stage_write_data  = arrival_to_stage ? in_data : skid_head_data;
  assign stage_write_first = arrival_to_stage ? in_first_byte : skid_head_first;
  assign stage_write_last  = arrival_to_stage ? in_last_byte : skid_head_last;
  assign stage_addr        = 6'(stage_write ? stage_wr_ptr_q : stage_rd_ptr_q);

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
      stage_count_q  <= stage_count_q + (STAGE_BITS + 1)'(stage_write) - (STAGE_BITS + 1)'(stage_read);
      read_pending_q <= stage_read;
    end
  end

  // byte runs of the memory rows
  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_first_q[stage_wr_ptr_q] <= stage_write_first;
      stage_last_q[stage_wr_ptr_q]  <= stage_write_last;
    end
    if (stage_read) begin
      read_first_q <= stage_first_q[stage_rd_ptr_q];
      read_last_q  <= stage_last_q[stage_rd_ptr_q];
    end
  end

  // skid
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_rd_sel_q <= SKID_DEPTH'(1);
      skid_wr_sel_q <= SKID_DEPTH'(1);
      skid_count_q  <= '0;
    end else begin
      if (skid_pop) begin
        skid_rd_sel_q <= {skid_rd_sel_q[SKID_DEPTH-2:0], skid_rd_sel_q[SKID_DEPTH-1]};
      end
      if (skid_push) begin
        skid_wr_sel_q <= {skid_wr_sel_q[SKID_DEPTH-2:0], skid_wr_sel_q[SKID_DEPTH-1]};
      end
      skid_count_q <= skid_count_q + (SKID_BITS + 1)'(skid_push) - (SKID_BITS + 1)'(skid_pop);
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic         skid_clk;
    logic [511:0] data_q;
    logic [5:0]   first_q;
    logic [5:0]   last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & skid_wr_sel_q[i]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data_q  <= in_data;
      first_q <= in_first_byte;
      last_q  <= in_last_byte;
    end

    assign skid_data[i]  = data_q;
    assign skid_first[i] = first_q;
    assign skid_last[i]  = last_q;
  end

  // AW queue
  assign aw_fire       = axi_awvalid & axi_awready;
  assign aw_take       = ~aw_valid_q | aw_fire;
  assign aw_in         = {in_addr[46:6], in_stream, in_retire};
  assign aw_pop        = aw_take & (aw_count_q != '0);
  assign aw_push       = in_valid & ~(aw_take & (aw_count_q == '0));
  assign aw_total_next = (AW_BITS + 2)'(aw_valid_q) + (AW_BITS + 2)'(aw_count_q) + (AW_BITS + 2)'(in_valid) -
                         (AW_BITS + 2)'(aw_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid_q  <= 1'b0;
      aw_rd_ptr_q <= '0;
      aw_wr_ptr_q <= '0;
      aw_count_q  <= '0;
    end else begin
      if (aw_take) begin
        aw_valid_q <= (aw_count_q != '0) | in_valid;
      end
      if (aw_pop) begin
        aw_rd_ptr_q <= aw_rd_ptr_q + 1'b1;
      end
      if (aw_push) begin
        aw_wr_ptr_q <= aw_wr_ptr_q + 1'b1;
      end
      aw_count_q <= aw_count_q + (AW_BITS + 1)'(aw_push) - (AW_BITS + 1)'(aw_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_q <= (aw_count_q != '0) ? aw_entry[aw_rd_ptr_q] : aw_in;
    end
  end

  for (genvar i = 0; i < AW_DEPTH; i++) begin : g_aw
    logic                aw_clk;
    logic [AW_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_push & (aw_wr_ptr_q == AW_BITS'(i))),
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

  // Drain hold. It is registered, so after the cycle that decides to raise it
  // one more beat arrives, plus the IN_FLIGHT beats already granted. We raise
  // it above RESUME_LEVEL beats in the memory and the skid together, so the
  // backlog stays within RESUME_LEVEL + 1 + IN_FLIGHT = 12 beats: the skid has
  // that many entries and the memory uses 16 of its 64 rows. It drops again at
  // RESUME_LEVEL while the backlog still drains, because the next granted beat
  // arrives IN_FLIGHT + 1 cycles later and the backlog plus two flop path
  // entries just cover that, so W keeps one beat a cycle. The AW queue raises
  // it with fewer than IN_FLIGHT + 1 free entries (11 of 17).
  assign arrival_waits = arrival_to_stage | arrival_to_skid;
  assign backlog_next  = 6'(stage_count_q) + 6'(skid_count_q) + 6'(arrival_waits) - 6'(stage_read) - 6'(skid_to_path);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= (backlog_next > 6'(RESUME_LEVEL)) | (aw_total_next > (AW_BITS + 2)'(AW_LIMIT));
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
  assign axi_wdata        = w_data_q;
  assign axi_wstrb        = w_strb_q;
  assign axi_wlast        = 1'b1;
  assign aw_issued        = aw_issued_q;
  assign aw_issued_stream = aw_issued_stream_q;
  assign aw_issued_retire = aw_issued_retire_q;

  // overflow checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      a_stage_room: assert (!(stage_write && stage_count_q == (STAGE_BITS + 1)'(STAGE_ROWS)));
      a_skid_room: assert (!(skid_push && skid_count_q == (SKID_BITS + 1)'(SKID_DEPTH)));
      a_fifo_room: assert (!(fifo_push && !fifo_pop && fifo_count_q == (FIFO_BITS + 1)'(FIFO_DEPTH)));
      a_aw_room: assert (!(aw_push && !aw_pop && aw_count_q == (AW_BITS + 1)'(AW_DEPTH)));
      a_one_source: assert (!((read_pending_q && skid_to_path) || (read_pending_q && arrival_to_path) ||
                              (skid_to_path && arrival_to_path)));
    end
  end

endmodule
