// Bring-up test of the core: a few copies through simple MMU and memory models
module smoke_tb;

  localparam int STREAMS = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         mmu_req_valid, mmu_req_ready;
  logic [7:0]   mmu_req_tag;
  logic [3:0]   mmu_req_stream;
  logic [48:0]  mmu_req_src_va, mmu_req_dst_va;
  logic         mmu_rsp_valid, mmu_rsp_ready, mmu_rsp_fault;
  logic [7:0]   mmu_rsp_tag, mmu_rsp_code;
  logic [46:0]  mmu_rsp_src_pa, mmu_rsp_dst_pa;
  logic         mmu_flt_valid, mmu_flt_ready;
  logic [127:0] mmu_flt_data;
  logic         mmu_rpl_valid, mmu_rpl_ready;
  logic [15:0]  mmu_rpl_data;
  logic         axi_arvalid, axi_arready;
  logic [7:0]   axi_arid, axi_arlen;
  logic [46:0]  axi_araddr;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid, axi_rready, axi_rlast;
  logic [7:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid, axi_awready;
  logic [3:0]   axi_awid;
  logic [46:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid, axi_wready, axi_wlast;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_bvalid, axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic [15:0]  scan_out;
  logic         ring_out_valid, ring_out_done, ring_out_write;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  drongo_ce #(.NUM_STREAMS(STREAMS)) dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(rst_n), .scan_en(1'b0),
    .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .mmu_req_valid(mmu_req_valid), .mmu_req_ready(mmu_req_ready), .mmu_req_tag(mmu_req_tag),
    .mmu_req_stream(mmu_req_stream), .mmu_req_src_va(mmu_req_src_va), .mmu_req_dst_va(mmu_req_dst_va),
    .mmu_rsp_valid(mmu_rsp_valid), .mmu_rsp_ready(mmu_rsp_ready), .mmu_rsp_tag(mmu_rsp_tag),
    .mmu_rsp_fault(mmu_rsp_fault), .mmu_rsp_code(mmu_rsp_code), .mmu_rsp_src_pa(mmu_rsp_src_pa),
    .mmu_rsp_dst_pa(mmu_rsp_dst_pa), .mmu_flt_valid(mmu_flt_valid), .mmu_flt_ready(mmu_flt_ready),
    .mmu_flt_data(mmu_flt_data), .mmu_rpl_valid(mmu_rpl_valid), .mmu_rpl_ready(mmu_rpl_ready),
    .mmu_rpl_data(mmu_rpl_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ring_in_valid(1'b0), .ring_in_done(1'b0), .ring_in_hop(4'd0), .ring_in_write(1'b0),
    .ring_in_addr(8'd0), .ring_in_data(32'd0), .ring_out_valid(ring_out_valid),
    .ring_out_done(ring_out_done), .ring_out_hop(ring_out_hop), .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // source bytes are a function of the physical address; written bytes land here
  function automatic logic [7:0] source_byte(input logic [46:0] pa);
    return pa[7:0] ^ pa[15:8] ^ pa[23:16] ^ 8'h5c;
  endfunction

  logic [7:0] written [logic [46:0]];

  // page mapping; the MMU garbles the page offset, which the core must ignore
  function automatic logic [46:0] translate(input logic [48:0] va);
    return {va[46:12] ^ 35'h1234, va[11:0]};
  endfunction

  // MMU: answers after a delay, faults each listed page once
  logic [48:12] fault_pages [$];
  logic [7:0]   rsp_tag_q [$];
  logic         rsp_fault_q [$];
  logic [48:0]  rsp_src_q [$];
  logic [48:0]  rsp_dst_q [$];
  int           rsp_time_q [$];
  logic [7:0]   replay_tags [$];
  int           replay_time [$];

  int stall_pct = 0;
  logic [46:12] read_error_page = '1;
  logic [46:12] write_error_page = '1;
  int records [2:0];
  always @(negedge clk) begin
    mmu_req_ready <= ($urandom % 100) >= stall_pct;
    mmu_flt_ready <= ($urandom % 100) >= stall_pct;
    axi_arready   <= ($urandom % 100) >= stall_pct;
    axi_awready   <= ($urandom % 100) >= stall_pct;
    axi_wready    <= ($urandom % 100) >= stall_pct;
  end

  always @(posedge clk) begin
    if (mmu_req_valid && mmu_req_ready) begin
      logic fault;
      fault = 1'b0;
      foreach (fault_pages[i]) begin
        if (fault_pages[i] == mmu_req_src_va[48:12]) begin
          fault = 1'b1;
          fault_pages.delete(i);
          break;
        end
      end
      rsp_tag_q.push_back(mmu_req_tag);
      rsp_fault_q.push_back(fault);
      rsp_src_q.push_back(mmu_req_src_va);
      rsp_dst_q.push_back(mmu_req_dst_va);
      rsp_time_q.push_back(cycle + 5 + ($urandom % 20));
    end
    if (mmu_flt_valid && mmu_flt_ready) begin
      $display("%0d fault record kind %0d tag %0d stream %0d src %h", cycle, mmu_flt_data[1:0],
               mmu_flt_data[9:2], mmu_flt_data[13:10], mmu_flt_data[71:23]);
      records[mmu_flt_data[1:0]]++;
      if (mmu_flt_data[1:0] == 2'd0) begin
        replay_tags.push_back(mmu_flt_data[9:2]);
        replay_time.push_back(cycle + 30);
      end
    end
  end

  bit mmu_hold = 0;
  bit mmu_hold_released = 0;

  always @(negedge clk) begin
    mmu_rpl_valid <= 1'b0;
    if (mmu_hold) begin
      if (!rsp_stuck) mmu_rsp_valid <= 1'b0;
    end else begin
    if (!rsp_stuck) mmu_rsp_valid <= 1'b0;
    for (int i = 0; i < rsp_tag_q.size() && !rsp_stuck; i++) begin
      if (rsp_time_q[i] <= cycle) begin
        mmu_rsp_valid  <= 1'b1;
        mmu_rsp_tag    <= rsp_tag_q[i];
        mmu_rsp_fault  <= rsp_fault_q[i];
        mmu_rsp_code   <= 8'h42;
        mmu_rsp_src_pa <= translate(rsp_src_q[i]) ^ 47'hfff;
        mmu_rsp_dst_pa <= translate(rsp_dst_q[i]) ^ 47'hfff;
        rsp_tag_q.delete(i);
        rsp_fault_q.delete(i);
        rsp_src_q.delete(i);
        rsp_dst_q.delete(i);
        rsp_time_q.delete(i);
        break;
      end
    end
    end
    if (replay_tags.size() != 0 && replay_time[0] <= cycle) begin
      mmu_rpl_valid <= 1'b1;
      mmu_rpl_data  <= {8'hee, replay_tags[0]};
      void'(replay_tags.pop_front());
      void'(replay_time.pop_front());
    end
  end

  // AXI read: beats of different bursts interleave at random
  logic [7:0]  burst_id [$];
  logic [46:0] burst_addr [$];
  int          burst_left [$];
  int          burst_time [$];

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      if (axi_araddr[5:0] != 6'd0 || axi_arsize != 3'd6 || axi_arburst != 2'd1 || axi_arlen > 8'd1) begin
        $display("ERROR bad AR addr %h len %0d", axi_araddr, axi_arlen);
        errors++;
      end
      burst_id.push_back(axi_arid);
      burst_addr.push_back(axi_araddr);
      burst_left.push_back(int'(axi_arlen) + 1);
      burst_time.push_back(cycle + 10 + ($urandom % 40));
    end
  end

  bit r_stuck;
  bit b_stuck;
  bit rsp_stuck;
  always @(posedge clk) begin
    r_stuck   <= axi_rvalid && !axi_rready;
    b_stuck   <= axi_bvalid && !axi_bready;
    rsp_stuck <= mmu_rsp_valid && !mmu_rsp_ready;
  end

  always @(negedge clk) begin
    if (!r_stuck) begin
      int ready_count;
      int pick;
      axi_rvalid <= 1'b0;
      ready_count = 0;
      foreach (burst_id[i]) if (burst_time[i] <= cycle && ready_count < 4) ready_count++;
      if (ready_count != 0) begin
        pick = $urandom % ready_count;
        foreach (burst_id[i]) begin
          if (burst_time[i] <= cycle) begin
            if (pick == 0) begin
              axi_rvalid <= 1'b1;
              axi_rid    <= burst_id[i];
              axi_rresp  <= (burst_addr[i][46:12] == read_error_page) ? 2'd2 : 2'd0;
              axi_rlast  <= (burst_left[i] == 1);
              for (int b = 0; b < 64; b++) axi_rdata[8*b +: 8] <= source_byte(burst_addr[i] + 47'(b));
              burst_addr[i] = burst_addr[i] + 47'd64;
              burst_left[i] = burst_left[i] - 1;
              if (burst_left[i] == 0) begin
                burst_id.delete(i);
                burst_addr.delete(i);
                burst_left.delete(i);
                burst_time.delete(i);
              end
              break;
            end
            pick--;
          end
        end
      end
    end
  end

  // AXI write: AW and W paired in order, B in order after a delay
  logic [46:0] aw_addr_q [$];
  logic [3:0]  aw_id_q [$];
  logic [3:0]  b_id_q [$];
  logic [1:0]  b_resp_q [$];
  int          b_time_q [$];
  int          w_beats = 0;
  int          r_beats = 0;
  always @(posedge clk) if (axi_rvalid && axi_rready) r_beats++;

  logic [511:0] w_data_q [$];
  logic [63:0]  w_strb_q [$];

  always @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr_q.push_back(axi_awaddr);
      aw_id_q.push_back(axi_awid);
    end
    if (axi_wvalid && axi_wready) begin
      w_beats++;
      w_data_q.push_back(axi_wdata);
      w_strb_q.push_back(axi_wstrb);
    end
    while (aw_addr_q.size() != 0 && w_data_q.size() != 0) begin
      logic [46:0]  addr;
      logic [511:0] data;
      logic [63:0]  strb;
      int last;
      addr = aw_addr_q.pop_front();
      data = w_data_q.pop_front();
      strb = w_strb_q.pop_front();
      last = -1;
      for (int b = 0; b < 64; b++) begin
        if (strb[b]) begin
          if (last >= 0 && last != b - 1) begin
            $display("ERROR strobes not contiguous %h", strb);
            errors++;
          end
          last = b;
          written[addr + 47'(b)] = data[8*b +: 8];
        end
      end
      b_id_q.push_back(aw_id_q.pop_front());
      b_resp_q.push_back((addr[46:12] == write_error_page) ? 2'd3 : 2'd0);
      b_time_q.push_back(cycle + 8 + ($urandom % 30));
    end
  end

  always @(negedge clk) begin
    if (!b_stuck) begin
      axi_bvalid <= 1'b0;
      for (int i = 0; i < b_id_q.size(); i++) begin
        if (b_time_q[i] <= cycle) begin
          logic older;
          older = 1'b0;
          for (int j = 0; j < i; j++) if (b_id_q[j] == b_id_q[i]) older = 1'b1;
          if (!older) begin
            axi_bvalid <= 1'b1;
            axi_bid    <= b_id_q[i];
            axi_bresp  <= b_resp_q[i];
            b_id_q.delete(i);
            b_resp_q.delete(i);
            b_time_q.delete(i);
            break;
          end
        end
      end
    end
  end

  // copies
  typedef struct {
    logic [3:0]  stream;
    logic        release_flag;
    logic [48:0] src;
    logic [48:0] dst;
    logic [31:0] length;
    logic [48:0] sem;
    logic [31:0] payload;
    logic [7:0]  status;
  } copy_t;

  copy_t copies [$];

  task automatic send(input copy_t c);
    copies.push_back(c);
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_data  <= {37'd0, c.payload, c.sem, c.length, c.dst, c.src, 2'b00, 1'b0, c.release_flag, c.stream};
    do @(posedge clk); while (!desc_ready);
    @(negedge clk);
    desc_valid <= 1'b0;
  endtask

  function automatic copy_t make(input int stream, input longint src, input longint dst,
                                 input int length, input longint sem);
    copy_t c;
    c.stream       = 4'(stream);
    c.release_flag = 1'b1;
    c.src          = 49'(src);
    c.dst          = 49'(dst);
    c.length       = 32'(length);
    c.sem          = 49'(sem);
    c.payload      = 32'(32'hc0de0000 + copies.size());
    c.status       = 8'd0;
    return c;
  endfunction

  task automatic check_all();
    logic [7:0] expected [logic [46:0]];
    foreach (copies[k]) begin
      for (int i = 0; i < copies[k].length; i++) expected[translate(copies[k].dst + 49'(i))] = 8'd0;
      if (copies[k].release_flag) begin
        for (int i = 0; i < 8; i++) expected[translate({copies[k].sem[48:3], 3'b000}) + 47'(i)] = 8'd0;
      end
    end
    foreach (written[a]) begin
      if (!expected.exists(a)) begin
        if (errors < 10) $display("ERROR stray write at %h", a);
        errors++;
      end
    end
    foreach (copies[k]) begin
      logic [46:0] sem_pa;
      for (int i = 0; i < copies[k].length; i++) begin
        logic [46:0] src_pa;
        logic [46:0] dst_pa;
        src_pa = translate(copies[k].src + 49'(i));
        dst_pa = translate(copies[k].dst + 49'(i));
        if (!written.exists(dst_pa) || written[dst_pa] !== source_byte(src_pa)) begin
          if (errors < 10) $display("ERROR copy %0d byte %0d dst %h", k, i, dst_pa);
          errors++;
        end
      end
      if (copies[k].release_flag) begin
        sem_pa = translate({copies[k].sem[48:3], 3'b000});
        if (!written.exists(sem_pa) ||
            {written[sem_pa + 3], written[sem_pa + 2], written[sem_pa + 1], written[sem_pa]} !== copies[k].payload ||
            written[sem_pa + 4] !== copies[k].status) begin
          $display("ERROR copy %0d release at %h", k, sem_pa);
          errors++;
        end
      end
    end
  endtask


  int copy_count;

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while ((dut.u_complete.count_copies != 32'(copies.size())) && (cycle - start < limit)) @(posedge clk);
    if (dut.u_complete.count_copies != 32'(copies.size())) begin
      $display("ERROR timeout: %0d of %0d copies retired", dut.u_complete.count_copies, copies.size());
      errors++;
    end
  endtask

  initial begin
    desc_valid    = 1'b0;
    desc_data     = '0;
    mmu_rsp_valid = 1'b0;
    mmu_rpl_valid = 1'b0;
    axi_rvalid    = 1'b0;
    axi_bvalid    = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // every descriptor slot taken while the MMU holds its answers
    if ($test$plusargs("slots")) begin
      int taken;
      mmu_hold = 1;
      taken = 0;
      @(negedge clk);
      for (int k = 0; k < 300; k++) begin
        copy_t c;
        c = make(1 + k % (STREAMS - 1), (longint'(k + 300) << 24) + 64'(k % 61), (longint'(k + 300) << 24) + 64'h80_0000 + 64'(k % 13),
                 64 + (k % 5) * 100, (longint'(k + 300) << 24) + 64'h40_0000);
        c.release_flag = k[0];
        desc_valid <= 1'b1;
        desc_data  <= {37'd0, c.payload, c.sem, c.length, c.dst, c.src, 2'b00, 1'b0, c.release_flag, c.stream};
        @(posedge clk);
        while (!desc_ready) begin
          if (k == 256 && !mmu_hold_released) begin
            $display("slots: %0d taken, ready %b, free count %0d", taken, desc_ready, dut.u_intake.free_count_q);
            if (taken != 256) errors++;
            mmu_hold = 0;
            mmu_hold_released = 1;
          end
          @(posedge clk);
        end
        copies.push_back(c);
        taken++;
        @(negedge clk);
      end
      desc_valid <= 1'b0;
      wait_idle(40000);
      check_all();
      if (errors == 0) $display("SMOKE PASS");
      else $display("SMOKE FAIL: %0d errors", errors);
      $finish;
    end

    // steady rate: four copies of 8 KiB on each stream
    if ($test$plusargs("rate")) begin
      int w_start;
      int c_start;
      int r_start;
      fork
        for (int k = 0; k < 32; k++) begin
          send(make(k % STREAMS, (longint'(k + 200) << 24) + 64'(($urandom % 64) * (k / 16)),
                    (longint'(k + 200) << 24) + 64'h80_0000 + 64'(($urandom % 64) * (k / 16)), 8192,
                    (longint'(k + 200) << 24) + 64'h40_0000));
        end
      join_none
      repeat (600) @(posedge clk);
      w_start = w_beats;
      r_start = r_beats;
      c_start = cycle;
      repeat (2000) @(posedge clk);
      $display("RATE W %0d%% R %0d%% over %0d cycles", (w_beats - w_start) * 100 / (cycle - c_start),
               (r_beats - r_start) * 100 / (cycle - c_start), cycle - c_start);
      wait_idle(20000);
      check_all();
      if (errors == 0) $display("SMOKE PASS");
      else $display("SMOKE FAIL: %0d errors", errors);
      $finish;
    end

    // latency of one aligned beat on an idle core, R handshake to W valid
    begin
      int r_cycle;
      copy_t c;
      c = make(0, 49'h0f_0000_0000, 49'h1f_0000_0000, 64, 49'h2f_0000_0000);
      c.release_flag = 1'b0;
      send(c);
      while (!(axi_rvalid && axi_rready)) @(posedge clk);
      r_cycle = cycle;
      while (!axi_wvalid) @(posedge clk);
      $display("latency R to W %0d cycles", cycle - r_cycle);
      if (cycle - r_cycle > 9) errors++;
      wait_idle(1000);
    end

    // one copy on one stream, crossing a destination page
    send(make(0, 49'h10_0000_0013, 49'h20_0000_0f29, 1000, 49'h30_0000_0104));
    wait_idle(4000);
    $display("%0d one copy done, %0d W beats", cycle, w_beats);

    // a few streams at once, aligned and misaligned
    send(make(1, 49'h11_0000_0000, 49'h21_0000_0000, 4096, 49'h31_0000_0008));
    send(make(2, 49'h12_0000_0007, 49'h22_0000_0031, 3000, 49'h32_0000_0010));
    send(make(3, 49'h13_0000_0040, 49'h23_0000_0ff0, 130, 49'h33_0000_0018));
    send(make(1, 49'h14_0000_0001, 49'h24_0000_0002, 1, 49'h34_0000_0020));
    send(make(2, 49'h15_0000_0000, 49'h25_0000_0000, 0, 49'h35_0000_0028));
    wait_idle(8000);
    $display("%0d streams done, %0d W beats", cycle, w_beats);

    // a fault and its replay
    fault_pages.push_back(49'h16_0000_1000 >> 12);
    send(make(4, 49'h16_0000_0f80, 49'h26_0000_0011, 512, 49'h36_0000_0030));
    send(make(4, 49'h17_0000_0000, 49'h27_0000_0000, 256, 49'h37_0000_0038));
    wait_idle(8000);
    $display("%0d fault done, %0d W beats", cycle, w_beats);

    // read error on one source page, write error on one destination page
    begin
      copy_t c;
      read_error_page = translate(49'h18_0000_1000) >> 12;
      write_error_page = translate(49'h29_0000_0000) >> 12;
      c = make(5, 49'h18_0000_0f00, 49'h28_0000_0000, 512, 49'h38_0000_0040);
      c.status = 8'd1;
      send(c);
      c = make(STREAMS - 1, 49'h19_0000_0000, 49'h29_0000_0020, 300, 49'h39_0000_0048);
      c.status = 8'd2;
      send(c);
      wait_idle(8000);
      read_error_page = '1;
      write_error_page = '1;
      if (records[1] != 2 || records[2] != 3) begin
        $display("ERROR records: read %0d write %0d", records[1], records[2]);
        errors++;
      end
      $display("%0d errors done, records %0d %0d %0d", cycle, records[0], records[1], records[2]);
    end

    // dropped descriptors: stream out of range, and an empty copy without release
    @(negedge clk);
    desc_valid <= 1'b1;
    desc_data  <= 256'd9;
    do @(posedge clk); while (!desc_ready);
    @(negedge clk);
    desc_data  <= 256'd2;
    do @(posedge clk); while (!desc_ready);
    @(negedge clk);
    desc_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (dut.u_intake.count_bad_desc != 32'd1 || dut.u_intake.free_count_q != 9'd256) begin
      $display("ERROR dropped descriptors: bad %0d slots %0d", dut.u_intake.count_bad_desc, dut.u_intake.free_count_q);
      errors++;
    end

    // random copies on every stream with back-pressure and faults
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 20;
    if (!$value$plusargs("copies=%d", copy_count)) copy_count = 60;
    for (int k = 0; k < copy_count; k++) begin
      longint src;
      longint dst;
      int length;
      int stream;
      stream = $urandom % STREAMS;
      src = (longint'(k + 64) << 24) + ($urandom % 8192);
      dst = (longint'(k + 64) << 24) + 64'h80_0000 + ($urandom % 8192);
      length = ($urandom % 4) == 0 ? ($urandom % 200) : ($urandom % 6000);
      if (($urandom % 5) == 0) fault_pages.push_back(49'(src + 64'd4096) >> 12);
      send(make(stream, src, dst, length, (longint'(k + 64) << 24) + 64'h40_0000 + 8 * k));
    end
    wait_idle(200000);
    $display("%0d random done, %0d W beats", cycle, w_beats);

    check_all();

    // core reset in mid-traffic, then one copy right after
    send(make(STREAMS - 1, 49'h50_0000_0000, 49'h60_0000_0000, 8192, 49'h70_0000_0000));
    repeat (40) @(posedge clk);
    rst_n = 1'b0;
    #0.1;
    if (axi_arvalid || axi_rready || axi_awvalid || axi_wvalid || axi_bready || mmu_req_valid ||
        mmu_rsp_ready || mmu_flt_valid || mmu_rpl_ready) begin
      $display("ERROR port still open after rst_n fell: %b", {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, mmu_req_valid, mmu_rsp_ready, mmu_flt_valid, mmu_rpl_ready});
      errors++;
    end
    repeat (3) @(posedge clk);
    if (desc_ready) begin
      $display("ERROR desc_ready high in reset");
      errors++;
    end
    rsp_tag_q.delete(); rsp_fault_q.delete(); rsp_src_q.delete(); rsp_dst_q.delete(); rsp_time_q.delete();
    burst_id.delete(); burst_addr.delete(); burst_left.delete(); burst_time.delete();
    aw_addr_q.delete(); aw_id_q.delete(); w_data_q.delete(); w_strb_q.delete(); b_id_q.delete();
    b_time_q.delete(); b_resp_q.delete(); replay_tags.delete(); replay_time.delete();
    copies.delete();
    written.delete();
    mmu_rsp_valid = 1'b0;
    axi_rvalid = 1'b0;
    axi_bvalid = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    send(make(3, 49'h51_0000_0005, 49'h61_0000_0003, 700, 49'h71_0000_0000));
    wait_idle(8000);
    check_all();
    $display("%0d reset done", cycle);

    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
