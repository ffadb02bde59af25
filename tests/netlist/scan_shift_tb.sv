// Scan shift through all chains of the gate-level netlist at once
`timescale 1ns/10ps
module scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam real PERIOD = 10.0;

  drongo_ce dut (.*);

  // shift clock on both clock ports
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  int longest;
  int cycles;
  bit stream [CHAINS][];
  int unsigned lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int undefined [CHAINS];
  int first_error [CHAINS];
  logic observed [CHAINS][];

  function automatic bit next_bit(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  // best delay near the traced length, for the report of a failing chain
  function automatic int measured_delay(int chain);
    int best = -1;
    int best_errors = cycles;
    for (int delay = CHAIN_LENGTH[chain] - 16; delay <= CHAIN_LENGTH[chain] + 16; delay++) begin
      int errors = 0;
      if (delay < 1) continue;
      for (int cycle = 2 * longest; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== (stream[chain][cycle - delay] ^ CHAIN_INVERTS[chain])) errors++;
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best = delay;
      end
    end
    return best_errors == 0 ? best : -1;
  endfunction

  initial begin
    int failed;
    int total;
    int seed;
    failed = 0;
    total = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    // every chain sees a pattern longer than itself after it has filled
    cycles = 2 * longest + 64;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h9e3779b9 * (chain + 1) + seed;
      stream[chain] = new[cycles];
      observed[chain] = new[cycles];
      first_error[chain] = -1;
    end

    idle_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    // The shift constraints leave the reset ports free, so they are held
    // asserted here: test mode must keep the synchronizers inactive anyway.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // drive on the falling edge, sample just before the next drive
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      foreach (stream[chain]) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) undefined[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        stream[chain][cycle] = next_bit(chain);
        scan_in[chain] = stream[chain][cycle];
      end
    end

    $display("chain  length  polarity  compared  mismatches  undefined  result");
    foreach (CHAIN_LENGTH[chain]) begin
      string result;
      result = "pass";
      if (CHAIN_LENGTH[chain] < 1 || compared[chain] <= CHAIN_LENGTH[chain] || mismatches[chain] > 0) begin
        int delay;
        delay = undefined[chain] == 0 ? measured_delay(chain) : -1;
        result = delay > 0 ? $sformatf("FAIL, shifts in %0d cycles", delay)
                           : $sformatf("FAIL, first error at cycle %0d", first_error[chain]);
        failed++;
      end
      total += compared[chain];
      $display("%5d  %6d  %8s  %8d  %10d  %9d  %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true", compared[chain], mismatches[chain],
               undefined[chain], result);
    end

    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d cycles", failed, CHAINS, cycles);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared, %0d cycles", CHAINS, total, cycles);
    end
    $finish;
  end

endmodule
