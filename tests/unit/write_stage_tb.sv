// Unit bench: write_stage order, strobes and rate under random readies
`timescale 1ns/1ps
module write_stage_tb;

  typedef struct {
    logic [511:0] data;
    logic [5:0]   first;
    logic [5:0]   last;
    logic [46:0]  addr;
    logic [3:0]   stream;
    logic [1:0]   retire;
  } beat_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic reset_hold = 1'b1;

  always #0.5 clk = ~clk;

  logic         in_valid;
  logic [511:0] in_data;
  logic [5:0]   in_first_byte;
  logic [5:0]   in_last_byte;
  logic [46:0]  in_addr;
  logic [3:0]   in_stream;
  logic [1:0]   in_retire;
  logic         hold;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [46:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         aw_issued;
  logic [3:0]   aw_issued_stream;
  logic [1:0]   aw_issued_retire;

  write_stage u_dut (
    .clk              (clk),
    .reset            (reset),
    .reset_hold       (reset_hold),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_first_byte    (in_first_byte),
    .in_last_byte     (in_last_byte),
    .in_addr          (in_addr),
    .in_stream        (in_stream),
    .in_retire        (in_retire),
    .hold             (hold),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .aw_issued        (aw_issued),
    .aw_issued_stream (aw_issued_stream),
    .aw_issued_retire (aw_issued_retire)
  );

  int    errors = 0;
  int    latency = 5;
  int    grant_percent = 100;
  int    wready_percent = 100;
  int    awready_percent = 100;
  int    sent = 0;
  int    written = 0;
  int    addressed = 0;
  int    issued = 0;
  int    max_stage = 0;
  int    stall_worst = 0;
  bit    measure = 1'b0;
  int    ready_cycles = 0;
  int    ready_bubbles = 0;
  bit    follow = 1'b0;
  bit    last_in_valid = 1'b0;
  int    follow_cycles = 0;
  beat_t pipe [$];
  bit    pipe_valid [$];
  beat_t w_expect [$];
  beat_t aw_expect [$];
  beat_t issue_expect [$];

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t %s", $time, what);
      end
    end
  endtask

  // whole blocks, runs from byte 0, runs to byte 63, and runs inside a block
  function automatic beat_t new_beat(input int number);
    beat_t beat;
    int    first = $urandom_range(0, 63);
    int    last = $urandom_range(first, 63);
    case ($urandom_range(0, 3))
      0: begin
        first = 0;
        last  = 63;
      end
      1: first = 0;
      2: last = 63;
      default: ;
    endcase
    for (int word = 0; word < 16; word++) begin
      beat.data[32*word +: 32] = $urandom;
    end
    beat.data[32*(first/4) +: 32] = number;
    beat.first  = 6'(first);
    beat.last   = 6'(last);
    beat.addr   = {$urandom, 15'($urandom)} & ~47'h3f;
    beat.stream = 4'($urandom);
    beat.retire = 2'($urandom);
    return beat;
  endfunction

  // bytes without a strobe carry undefined data
  function automatic logic [511:0] byte_mask(input logic [63:0] strobe);
    for (int k = 0; k < 64; k++) begin
      byte_mask[8*k +: 8] = {8{strobe[k]}};
    end
  endfunction

  function automatic logic [63:0] strobes(input beat_t beat);
    for (int k = 0; k < 64; k++) begin
      strobes[k] = (k >= beat.first) && (k <= beat.last);
    end
  endfunction

  // drain model: a grant in a cycle without hold arrives latency cycles later
  always @(negedge clk) begin
    beat_t beat;
    bit    grant;
    in_valid = 1'b0;
    if (reset) begin
      pipe.delete();
      pipe_valid.delete();
    end else begin
      grant = !hold && ($urandom_range(1, 100) <= grant_percent);
      if (grant) begin
        beat = new_beat(sent);
        sent++;
      end
      pipe.push_back(beat);
      pipe_valid.push_back(grant);
      if (pipe.size() > latency) begin
        beat = pipe.pop_front();
        in_valid      = pipe_valid.pop_front();
        in_data       = beat.data;
        in_first_byte = beat.first;
        in_last_byte  = beat.last;
        in_addr       = beat.addr;
        in_stream     = beat.stream;
        in_retire     = beat.retire;
      end
    end
    axi_wready  = ($urandom_range(1, 100) <= wready_percent);
    axi_awready = ($urandom_range(1, 100) <= awready_percent);
  end

  // scoreboard
  always @(posedge clk) begin
    if (!reset) begin
      if (in_valid) begin
        beat_t beat;
        beat.data   = in_data;
        beat.first  = in_first_byte;
        beat.last   = in_last_byte;
        beat.addr   = in_addr;
        beat.stream = in_stream;
        beat.retire = in_retire;
        w_expect.push_back(beat);
        aw_expect.push_back(beat);
      end
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat = w_expect.pop_front();
        check(((axi_wdata ^ beat.data) & byte_mask(strobes(beat))) == '0,
              $sformatf("W data of beat %0d, got %0d", beat.data[31:0], axi_wdata[31:0]));
        check(axi_wstrb == strobes(beat), $sformatf("W strobes of beat %0d", beat.data[31:0]));
        check(axi_wlast, "WLAST");
        written++;
      end
      if (axi_awvalid && axi_awready) begin
        beat_t beat;
        beat = aw_expect.pop_front();
        check(axi_awaddr == beat.addr && axi_awid == beat.stream, "AW address and id");
        check(axi_awlen == 0 && axi_awsize == 6 && axi_awburst == 1, "AW burst fields");
        issue_expect.push_back(beat);
        addressed++;
      end
      if (aw_issued) begin
        beat_t beat;
        beat = issue_expect.pop_front();
        check(aw_issued_stream == beat.stream && aw_issued_retire == beat.retire, "aw_issued fields");
        issued++;
      end
      if (measure && axi_wready) begin
        ready_cycles++;
        if (!axi_wvalid) begin
          ready_bubbles++;
        end
      end
      // with both readies high every beat is on W the cycle after it arrives
      if (follow) begin
        check(axi_wvalid == last_in_valid, "W does not follow the arrivals with the readies high");
        check(!hold, "hold with the readies high");
        follow_cycles++;
      end
      last_in_valid = in_valid;
      if (32'(u_dut.stage_count_q) > max_stage) begin
        max_stage = 32'(u_dut.stage_count_q);
      end
    end
  end

  task automatic drain_all();
    grant_percent   = 0;
    wready_percent  = 100;
    awready_percent = 100;
    repeat (latency + 60) @(posedge clk);
    check(w_expect.size() == 0 && aw_expect.size() == 0 && issue_expect.size() == 0,
          $sformatf("beats left: W %0d AW %0d", w_expect.size(), aw_expect.size()));
  endtask

  initial begin
    void'($value$plusargs("latency=%d", latency));
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    check(!axi_awvalid && !axi_wvalid, "valids low in reset");
    reset_hold = 1'b0;
    reset = 1'b0;

    // full rate with both readies high
    grant_percent = 100;
    measure = 1'b1;
    repeat (400) @(posedge clk);
    measure = 1'b0;
    check(ready_bubbles <= latency + 2, $sformatf("full rate: %0d bubbles in %0d cycles", ready_bubbles, ready_cycles));
    check(!hold, "no hold at full rate");
    $display("full rate: %0d W beats, %0d idle cycles with WREADY high (pipeline fill)", written, ready_bubbles);
    drain_all();

    // random readies and gaps
    ready_cycles  = 0;
    ready_bubbles = 0;
    grant_percent = 100;
    wready_percent = 80;
    repeat (50) @(posedge clk);
    measure = 1'b1;
    repeat (20000) @(posedge clk);
    measure = 1'b0;
    $display("WREADY at 80%%: %0d of %0d cycles with WREADY high had no beat (%0.2f%%)", ready_bubbles, ready_cycles,
             100.0 * ready_bubbles / ready_cycles);
    check(ready_bubbles * 50 <= ready_cycles, "W rate below 98% with random WREADY");
    // both readies random, and a drain that grants in 85% of its cycles: W
    // beats a cycle against the readies' own limit
    begin
      int start;
      awready_percent = 90;
      wready_percent  = 90;
      repeat (50) @(posedge clk);
      start = written;
      repeat (20000) @(posedge clk);
      $display("WREADY and AWREADY at 90%%: %0.3f W beats a cycle", (written - start) / 20000.0);
      grant_percent   = 85;
      awready_percent = 80;
      wready_percent  = 80;
      repeat (50) @(posedge clk);
      start = written;
      repeat (20000) @(posedge clk);
      $display("grants at 85%%, WREADY and AWREADY at 80%%: %0.3f W beats a cycle", (written - start) / 20000.0);
      grant_percent   = 100;
      awready_percent = 100;
    end
    for (int round = 0; round < 20; round++) begin
      grant_percent   = $urandom_range(30, 100);
      wready_percent  = $urandom_range(20, 100);
      awready_percent = $urandom_range(20, 100);
      repeat (500) @(posedge clk);
    end
    drain_all();
    $display("random readies: %0d beats in order, staging memory peak %0d rows", written, max_stage);

    // any input pattern with both readies high
    for (int round = 0; round < 20; round++) begin
      grant_percent = $urandom_range(10, 100);
      follow = 1'b1;
      repeat (200) @(posedge clk);
      follow = 1'b0;
    end
    $display("readies high: W followed the arrivals for %0d cycles", follow_cycles);

    // stalls of W, then WREADY high: idle W cycles while it recovers
    grant_percent = 100;
    ready_cycles  = 0;
    ready_bubbles = 0;
    repeat (20) @(posedge clk);
    for (int round = 0; round < 60; round++) begin
      int earlier;
      wready_percent = 0;
      repeat ($urandom_range(1, 60)) @(posedge clk);
      wready_percent = 100;
      earlier = ready_bubbles;
      measure = 1'b1;
      repeat (100) @(posedge clk);
      measure = 1'b0;
      stall_worst = (ready_bubbles - earlier > stall_worst) ? ready_bubbles - earlier : stall_worst;
    end
    $display("W stalls: %0d idle cycles with WREADY high after 60 stalls, at most %0d after one", ready_bubbles,
             stall_worst);
    check(stall_worst <= 2, "W recovery after a stall");

    // stalls of AW with W free
    ready_cycles  = 0;
    ready_bubbles = 0;
    for (int round = 0; round < 40; round++) begin
      awready_percent = 0;
      repeat ($urandom_range(1, 30)) @(posedge clk);
      awready_percent = 100;
      repeat (2) @(posedge clk);
      measure = 1'b1;
      repeat (150) @(posedge clk);
      measure = 1'b0;
    end
    $display("AW stalls: %0d of %0d cycles with WREADY high had no beat (the drain holds while AW is full)", ready_bubbles, ready_cycles);
    drain_all();

    // reset gates the valids at once
    grant_percent  = 100;
    wready_percent = 0;
    repeat (50) @(posedge clk);
    @(negedge clk);
    reset_hold = 1'b1;
    #0.1;
    check(!axi_awvalid && !axi_wvalid, "valids fall with reset_hold");

    $display("write_stage: %0d beats sent, %0d written, %0d addressed, %0d issued", sent, written, addressed, issued);
    if (errors == 0) begin
      $display("UNIT PASS write_stage");
    end else begin
      $display("UNIT FAIL write_stage: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL write_stage: watchdog");
    $finish;
  end

endmodule
