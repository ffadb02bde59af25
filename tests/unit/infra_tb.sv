// Unit bench: memory wrappers, reset synchronizer, synchronizers
`timescale 1ns/1ps
module infra_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // memory wrappers against a reference
  logic         mem_read;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [127:0] rd_128;
  logic [63:0]  rd_64;
  logic [255:0] rd_256;
  logic [255:0] ref_mem [256];
  logic [255:0] ref_read;

  sram_256x128 u_ram_128 (
    .clk        (clk),
    .read_en    (mem_read),
    .write_en   (mem_write),
    .addr       (mem_addr),
    .write_data (mem_wdata[127:0]),
    .read_data  (rd_128)
  );

  sram_256x64 u_ram_64 (
    .clk        (clk),
    .read_en    (mem_read),
    .write_en   (mem_write),
    .addr       (mem_addr),
    .write_data (mem_wdata[63:0]),
    .read_data  (rd_64)
  );

  sram_64x256 u_ram_256 (
    .clk        (clk),
    .read_en    (mem_read),
    .write_en   (mem_write),
    .addr       (mem_addr[5:0]),
    .write_data (mem_wdata),
    .read_data  (rd_256)
  );

  task automatic memory_test();
    int reads = 0;
    mem_read  = 1'b0;
    mem_write = 1'b0;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      mem_write = 1'b1;
      mem_addr  = 8'(i);
      mem_wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      ref_mem[i] = mem_wdata;
    end
    @(negedge clk);
    mem_write = 1'b0;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (i > 0) begin
        check(rd_128 == ref_read[127:0], "sram_256x128 read data");
        check(rd_64 == ref_read[63:0], "sram_256x64 read data");
        check(rd_256 == ref_read, "sram_64x256 read data");
      end
      mem_addr  = 8'($urandom_range(0, 63));
      mem_wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      case ($urandom_range(0, 2))
        0: begin
          mem_read  = 1'b1;
          mem_write = 1'b0;
        end
        1: begin
          mem_read  = 1'b0;
          mem_write = 1'b1;
        end
        default: begin
          mem_read  = 1'b0;
          mem_write = 1'b0;
        end
      endcase
      @(posedge clk);
      if (mem_read) begin
        ref_read = ref_mem[mem_addr];
        reads++;
      end
      if (mem_write) begin
        ref_mem[mem_addr] = mem_wdata;
      end
    end
    @(negedge clk);
    mem_read  = 1'b0;
    mem_write = 1'b0;
    $display("memory wrappers: %0d random reads checked", reads);
  endtask

  // reset synchronizer
  logic reset_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset_hold;
  logic reset;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .test_mode  (test_mode),
    .reset_hold (reset_hold),
    .reset      (reset)
  );

  task automatic reset_test();
    reset_in_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.2;
    check(!reset && !reset_hold, "reset released");
    reset_in_n = 1'b0;
    #0.01;
    check(reset_hold, "reset_hold asserts at once");
    check(!reset, "reset waits for the clock");
    @(posedge clk);
    #0.01;
    check(!reset, "reset not on the first edge");
    @(posedge clk);
    #0.01;
    check(reset, "reset on the second edge");
    repeat (3) @(posedge clk);
    #0.2;
    reset_in_n = 1'b1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge clk);
      #0.01;
      check(reset == (edge_count < 4), $sformatf("reset after rising edge %0d", edge_count));
      check(reset_hold == (edge_count < 4), $sformatf("reset_hold after rising edge %0d", edge_count));
    end
    // a pulse between edges is still caught
    #0.1;
    reset_in_n = 1'b0;
    #0.1;
    reset_in_n = 1'b1;
    check(reset_hold, "short pulse held");
    @(posedge clk);
    @(posedge clk);
    #0.01;
    check(reset, "short pulse gives a reset");
    repeat (4) @(posedge clk);
    #0.01;
    check(!reset && !reset_hold, "short pulse released");
    // test mode holds the set inactive
    test_mode = 1'b1;
    reset_in_n = 1'b0;
    #0.2;
    check(!reset_hold, "test_mode blocks the set");
    reset_in_n = 1'b1;
    test_mode = 1'b0;
    $display("reset_sync: assertion and release edges checked");
  endtask

  // handshakes in both directions between unrelated clocks
  logic fast_done;
  logic slow_done;
  int   fast_errors;
  int   slow_errors;

  handshake_harness #(.SRC_HALF(0.5), .DST_HALF(2.3), .SOURCE_SETTLE(18)) u_fast_to_slow (
    .done   (fast_done),
    .errors (fast_errors)
  );

  handshake_harness #(.SRC_HALF(2.3), .DST_HALF(0.5), .SOURCE_SETTLE(4)) u_slow_to_fast (
    .done   (slow_done),
    .errors (slow_errors)
  );

  initial begin
    memory_test();
    reset_test();
    wait (fast_done && slow_done);
    errors += fast_errors + slow_errors;
    if (errors == 0) begin
      $display("UNIT PASS infra");
    end else begin
      $display("UNIT FAIL infra: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL infra: watchdog");
    $finish;
  end

endmodule

// One sync_handshake with random sends and resets of either side alone
module handshake_harness #(
  parameter realtime SRC_HALF = 0.5,
  parameter realtime DST_HALF = 2.3,
  parameter int      SOURCE_SETTLE = 4
) (
  output logic done,
  output int   errors
);

  logic        src_clk = 1'b0;
  logic        dst_clk = 1'b0;
  logic        src_reset = 1'b1;
  logic        dst_reset = 1'b1;
  logic        src_send = 1'b0;
  logic [15:0] src_data = '0;
  logic        src_busy;
  logic        dst_valid;
  logic [15:0] dst_data;
  int          sent_count = 0;
  int          got_count = 0;
  bit          sent_value [logic [15:0]];
  bit          must_arrive [logic [15:0]];
  bit          checking = 1'b0;
  logic [15:0] last_sent;
  realtime     held_change = 0;

  always #(SRC_HALF) src_clk = ~src_clk;
  always #(DST_HALF) dst_clk = ~dst_clk;

  initial begin
    done   = 1'b0;
    errors = 0;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t %m %s", $time, what);
    end
  endtask

  sync_handshake #(
    .WIDTH         (16),
    .RESET_VALUE   (16'h0040),
    .GATE_DATA     (1'b1),
    .SOURCE_SETTLE (SOURCE_SETTLE)
  ) u_handshake (
    .src_clk     (src_clk),
    .src_reset   (src_reset),
    .src_send    (src_send),
    .src_data    (src_data),
    .src_busy    (src_busy),
    .dst_clk     (dst_clk),
    .dst_reset   (dst_reset),
    .dst_valid   (dst_valid),
    .dst_data    (dst_data),
    .test_enable (1'b0)
  );

  always @(posedge src_clk) begin
    if (src_send && !src_busy && !src_reset) begin
      sent_value[src_data] = 1'b1;
      if (checking) begin
        must_arrive[src_data] = 1'b1;
      end
      last_sent = src_data;
      sent_count++;
    end
  end

  // the held register must be still whenever the destination samples it
  always @(u_handshake.src_data_q) begin
    held_change = $realtime;
  end

  always @(posedge dst_clk) begin
    if (u_handshake.dst_take) begin
      check($realtime - held_change > 2.0 * DST_HALF, "destination sampled a moving register");
    end
    if (dst_valid) begin
      check(sent_value.exists(dst_data), $sformatf("delivered value %h was never sent", dst_data));
      if (must_arrive.exists(dst_data)) begin
        must_arrive.delete(dst_data);
      end
      got_count++;
    end
  end

  // Sends that start once the reset side is up again must all arrive.
  task automatic run(input int cycles, input bit reset_source, input bit reset_destination);
    int reset_at = $urandom_range(cycles / 4, cycles / 2);
    int reset_length = $urandom_range(1, 12);
    for (int i = 0; i < cycles; i++) begin
      @(negedge src_clk);
      src_send = ($urandom_range(0, 1) == 0) || (i >= reset_at + reset_length && i < reset_at + reset_length + 4);
      src_data = 16'($urandom);
      // a transfer in flight when a side is reset may be lost
      if (i == reset_at) begin
        src_reset = reset_source;
        checking  = 1'b0;
        must_arrive.delete();
      end
      if (i == reset_at + reset_length) begin
        src_reset = 1'b0;
        if (reset_destination) begin
          @(negedge dst_clk);
          dst_reset = 1'b1;
          must_arrive.delete();
          repeat (reset_length % 3 + 1) @(negedge dst_clk);
          dst_reset = 1'b0;
          repeat (4) @(negedge dst_clk);
          @(negedge src_clk);
        end
        checking = 1'b1;
      end
    end
    @(negedge src_clk);
    src_send = 1'b0;
    repeat (20) @(negedge dst_clk);
    check(!src_busy, "idle after the run");
    check(must_arrive.num() == 0, $sformatf("%0d sends after the reset were lost (source reset %0b, destination reset %0b)", must_arrive.num(), reset_source, reset_destination));
    must_arrive.delete();
  endtask

  initial begin
    repeat (10) @(negedge dst_clk);
    src_reset = 1'b0;
    dst_reset = 1'b0;
    repeat (10) @(negedge dst_clk);
    check(dst_data == 16'h0040, $sformatf("destination reset value %h", dst_data));
    checking = 1'b1;
    run(600, 1'b0, 1'b0);
    check(got_count == sent_count, $sformatf("no reset: sent %0d got %0d", sent_count, got_count));
    check(dst_data == last_sent, "no reset: last value delivered");
    for (int round = 0; round < 300; round++) begin
      run(60, round % 2 == 0, round % 2 == 1);
    end
    $display("sync_handshake %m: %0d sent, %0d delivered, resets on either side", sent_count, got_count);
    done = 1'b1;
  end

endmodule
