// Control outputs of the gate-level netlist after reset, from an all-X start
`timescale 1ns/10ps
module reset_x_tb;

  `include "ports.svh"

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 100;
  localparam int CHECK_CYCLES = 200;

  drongo_ce dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // ring_clk starts off the clk edges, as the two clocks are asynchronous
  initial begin
    ring_clk = 1'b0;
    #(0.3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  localparam int CONTROLS = 14;
  string names [CONTROLS] = '{
    "desc_ready", "mmu_req_valid", "mmu_rsp_ready", "mmu_flt_valid", "mmu_rpl_ready",
    "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
    "ring_out_valid", "ring_out_done", "ring_out_write"};

  function automatic logic [CONTROLS-1:0] controls();
    return {ring_out_write, ring_out_done, ring_out_valid,
            axi_bready, axi_wlast, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
            mmu_rpl_ready, mmu_flt_valid, mmu_rsp_ready, mmu_req_valid, desc_ready};
  endfunction

  function automatic int unknown_bits(logic [1023:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) count++;
    end
    return count;
  endfunction

  int unknown [CONTROLS];

  initial begin
    logic [CONTROLS-1:0] sample;
    int failed;

    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    repeat (RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge ring_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample = controls();
      for (int index = 0; index < CONTROLS; index++) begin
        if (sample[index] !== 1'b0 && sample[index] !== 1'b1) unknown[index]++;
      end
    end

    failed = 0;
    sample = controls();
    $display("          output  value  X or Z samples");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%16s  %b  %0d of %0d", names[index], sample[index], unknown[index], CHECK_CYCLES);
      if (unknown[index] > 0) failed++;
    end

    // payload under a low valid is free to be X, so it is only counted
    $display("unknown payload bits (valid low): axi_ar %0d, axi_aw %0d, axi_w %0d, mmu_req %0d, mmu_flt %0d, ring_out %0d",
             unknown_bits({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}, 67),
             unknown_bits({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}, 64),
             unknown_bits({axi_wdata, axi_wstrb}, 576),
             unknown_bits({mmu_req_tag, mmu_req_stream, mmu_req_src_va, mmu_req_dst_va}, 110),
             unknown_bits(mmu_flt_data, 128),
             unknown_bits({ring_out_hop, ring_out_addr, ring_out_data}, 44));

    if (failed > 0) begin
      $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET X PASS: %0d control outputs defined for %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
