// Unit bench: ring node, ring stage and register crossings on two unrelated clocks
`timescale 1ns/1ps
module ring_tb;

  typedef struct {
    logic        valid;
    logic        done;
    logic [3:0]  hop;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } flit_t;

  localparam realtime RING_HALF = 2.5;
  localparam realtime CORE_HALF = 0.537;
  localparam realtime AGE_LIMIT = 16 * 2 * RING_HALF;

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;

  always #(RING_HALF) ring_clk = ~ring_clk;
  always #(CORE_HALF) clk = ~clk;

  // core side
  logic        core_reset;
  logic        core_reset_hold;
  logic        hold_on_miss_ring;
  logic [8:0]  tag_share;
  logic [11:0] stream_fault = '0;
  logic [11:0] stream_at_mmu = '0;
  logic [8:0]  tags_free = 9'd256;
  logic [8:0]  slots_free = 9'd256;
  logic [31:0] counts [8];

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (1'b0),
    .reset_hold (core_reset_hold),
    .reset      (core_reset)
  );

  // ring side
  flit_t       in_flit;
  logic        ring_reset;
  logic        node_valid;
  logic        node_done;
  logic [3:0]  node_hop;
  logic        node_write;
  logic [7:0]  node_addr;
  logic [31:0] node_data;
  logic        ring_out_valid;
  logic        ring_out_done;
  logic [3:0]  ring_out_hop;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .ring_reset         (ring_reset),
    .ring_in_valid      (in_flit.valid),
    .ring_in_done       (in_flit.done),
    .ring_in_hop        (in_flit.hop),
    .ring_in_write      (in_flit.write),
    .ring_in_addr       (in_flit.addr),
    .ring_in_data       (in_flit.data),
    .node_out_valid     (node_valid),
    .node_out_done      (node_done),
    .node_out_hop       (node_hop),
    .node_out_write     (node_write),
    .node_out_addr      (node_addr),
    .node_out_data      (node_data),
    .clk                (clk),
    .core_reset         (core_reset),
    .hold_on_miss_ring  (hold_on_miss_ring),
    .tag_share          (tag_share),
    .stream_fault       (stream_fault),
    .stream_at_mmu      (stream_at_mmu),
    .tags_free          (tags_free),
    .slots_free         (slots_free),
    .count_copies       (counts[0]),
    .count_faults       (counts[1]),
    .count_replays      (counts[2]),
    .count_replay_drops (counts[3]),
    .count_axi_errors   (counts[4]),
    .count_stray_rsp    (counts[5]),
    .count_replay_wait  (counts[6]),
    .count_bad_desc     (counts[7])
  );

  ring_stage u_stage (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .in_valid       (node_valid),
    .in_done        (node_done),
    .in_hop         (node_hop),
    .in_write       (node_write),
    .in_addr        (node_addr),
    .in_data        (node_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_done  (ring_out_done),
    .ring_out_hop   (ring_out_hop),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  int          errors = 0;
  int          flits_checked = 0;
  int          reads_checked = 0;
  bit          flit_random = 1'b0;
  logic        model_hold_on_miss = 1'b0;
  logic [8:0]  model_tag_share = 9'd64;
  flit_t       sent [$];
  bit          reset_seen [$];

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR %0t %s", $time, what);
      end
    end
  endtask

  // core model: counters count, status moves, all cleared by a core reset
  always @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < 8; i++) begin
        counts[i] <= 32'd0;
      end
      stream_fault  <= '0;
      stream_at_mmu <= '0;
      tags_free     <= 9'd256;
      slots_free    <= 9'd256;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if ($urandom_range(0, i + 1) == 0) begin
          counts[i] <= counts[i] + 32'd1;
        end
      end
      if ($urandom_range(0, 40) == 0) begin
        stream_fault  <= 12'($urandom);
        stream_at_mmu <= 12'($urandom);
        tags_free     <= 9'($urandom_range(0, 256));
        slots_free    <= 9'($urandom_range(0, 256));
      end
    end
  end

  function automatic logic [31:0] core_field(input int field);
    case (field)
      0: return 32'(stream_fault[7:0]);
      1: return 32'(stream_at_mmu[7:0]);
      2: return 32'(tags_free);
      3: return 32'(slots_free);
      default: return counts[field - 4];
    endcase
  endfunction

  // history of what the core held, one entry a core cycle, to judge the age of a read
  localparam int HISTORY = 512;

  logic [31:0] history_value [12][HISTORY];
  realtime     history_time [HISTORY];
  int          history_next = 0;

  always @(negedge clk) begin
    for (int field = 0; field < 12; field++) begin
      history_value[field][history_next] = core_field(field);
    end
    history_time[history_next] = $realtime;
    history_next = (history_next + 1) % HISTORY;
  end

  // No snapshot is taken while the core is in reset, and the ring side starts
  // from reset values after a ring reset; the age limit holds again after that.
  realtime core_reset_from = -1.0e9;
  realtime core_reset_until = -1.0e9;
  realtime ring_reset_until = -1.0e9;

  always @(posedge core_reset) begin
    core_reset_from = $realtime;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      core_reset_until = $realtime;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_reset_until = $realtime;
    end
  end

  function automatic bit recent(input int field, input logic [31:0] value, input realtime now);
    realtime oldest = now - AGE_LIMIT;
    if (core_reset_until > now - AGE_LIMIT - 30.0) begin
      oldest = core_reset_from - AGE_LIMIT;
    end
    if (ring_reset_until > now - 10 * 2 * RING_HALF && value == ((field == 2 || field == 3) ? 32'd256 : 32'd0)) begin
      return 1'b1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      if (history_value[field][i] == value && history_time[i] >= oldest - 2.0 * CORE_HALF) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [8:0] clamp(input logic [8:0] value);
    return (value < 9'd2) ? 9'd2 : value;
  endfunction

  // expected read data of a flit served in this cycle
  task automatic check_read(input flit_t flit, input logic [31:0] data);
    int field;
    case (flit.addr)
      8'h00: check(data == 32'hDCE0_0108, $sformatf("ID read %h", data));
      8'h01: check(data == {31'd0, model_hold_on_miss}, $sformatf("CONTROL read %h", data));
      8'h02: check(data == {23'd0, model_tag_share}, $sformatf("TAG_SHARE read %h", data));
      8'h10, 8'h11, 8'h12, 8'h13, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27: begin
        field = (flit.addr < 8'h20) ? int'(flit.addr) - 'h10 : int'(flit.addr) - 'h20 + 4;
        check(recent(field, data, $realtime), $sformatf("read of %h gave %h, not a value of the last 16 cycles", flit.addr, data));
      end
      default: check(data == 32'd0, $sformatf("unused address %h read %h", flit.addr, data));
    endcase
    reads_checked++;
  endtask

  // node model and latency check: what enters in cycle n leaves in cycle n + 2
  always @(negedge ring_clk) begin
    flit_t flit;
    flit_t expect_flit;
    bit    lost;
    if (sent.size() == 2) begin
      flit = sent.pop_front();
      lost = reset_seen.pop_front() || reset_seen[0] || ring_reset;
      expect_flit = flit;
      if (flit.valid && !flit.done && flit.hop == 0) begin
        expect_flit.done = 1'b1;
        if (!lost && !flit.write) begin
          expect_flit.data = ring_out_data;
          check_read(flit, ring_out_data);
        end
        if (!lost && flit.write && flit.addr == 8'h01) begin
          model_hold_on_miss = flit.data[0];
        end
        if (!lost && flit.write && flit.addr == 8'h02) begin
          model_tag_share = flit.data[8:0];
        end
      end else if (flit.valid && !flit.done) begin
        expect_flit.hop = flit.hop - 4'd1;
      end
      check(ring_out_valid == (flit.valid && !lost), $sformatf("ring_out_valid %b, flit valid %b lost %b", ring_out_valid, flit.valid, lost));
      if (!lost) begin
        check(ring_out_done == expect_flit.done && ring_out_hop == expect_flit.hop && ring_out_write == expect_flit.write &&
              ring_out_addr == expect_flit.addr && ring_out_data == expect_flit.data,
              $sformatf("flit fields: addr %h hop %0d done %b", flit.addr, flit.hop, flit.done));
        flits_checked++;
      end
    end
    check(!(ring_reset && ring_out_valid), "ring_out_valid high in ring reset");
    if (ring_reset) begin
      model_hold_on_miss = 1'b0;
      model_tag_share    = 9'd64;
    end
    if (flit_random) begin
      in_flit.valid = $urandom_range(0, 3) != 0;
      in_flit.done  = $urandom_range(0, 3) == 0;
      in_flit.hop   = ($urandom_range(0, 1) == 0) ? 4'd0 : 4'($urandom);
      in_flit.write = $urandom_range(0, 4) == 0;
      in_flit.addr  = random_addr();
      in_flit.data  = $urandom;
    end
    sent.push_back(in_flit);
    reset_seen.push_back(ring_reset);
  end

  function automatic logic [7:0] random_addr();
    case ($urandom_range(0, 3))
      0: return 8'($urandom_range(0, 3));
      1: return 8'($urandom_range('h10, 'h14));
      2: return 8'($urandom_range('h20, 'h28));
      default: return 8'($urandom);
    endcase
  endfunction

  // one flit for this node in the next ring cycle
  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(posedge ring_clk);
    #0.1;
    in_flit.valid = 1'b1;
    in_flit.done  = 1'b0;
    in_flit.hop   = 4'd0;
    in_flit.write = write;
    in_flit.addr  = addr;
    in_flit.data  = data;
    @(posedge ring_clk);
    #0.1;
    in_flit.valid = 1'b0;
  endtask

  // flits change between clock edges only
  task automatic stop_random();
    #0.1;
    flit_random   = 1'b0;
    in_flit.valid = 1'b0;
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic check_core_tag_share(input logic [8:0] value, input string when);
    check(tag_share == clamp(value), $sformatf("%s: core TAG_SHARE %0d, expected %0d", when, tag_share, clamp(value)));
  endtask

  initial begin
    in_flit = '{valid: 1'b0, done: 1'b0, hop: 4'd0, write: 1'b0, addr: 8'd0, data: 32'd0};
    #40;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    ring_cycles(20);
    check_core_tag_share(9'd64, "after power-up");
    check(!hold_on_miss_ring, "HOLD_ON_MISS after power-up");

    // every register, written and read
    for (int addr = 0; addr < 'h30; addr++) begin
      ring_access(1'b1, 8'(addr), $urandom);
      ring_access(1'b0, 8'(addr), 32'd0);
    end
    ring_access(1'b1, 8'h01, 32'hffff_ffff);
    ring_access(1'b0, 8'h01, 32'd0);
    ring_cycles(3);
    check(hold_on_miss_ring, "HOLD_ON_MISS set");

    // TAG_SHARE reaches the core within 16 ring cycles, clamped, last write wins
    for (int round = 0; round < 20; round++) begin
      logic [8:0] value;
      value = 9'($urandom_range(0, 300));
      ring_access(1'b1, 8'h02, 32'(value));
      ring_cycles(15);
      check_core_tag_share(value, "single write");
      ring_access(1'b1, 8'h02, 32'($urandom));
      value = 9'($urandom_range(0, 3));
      ring_access(1'b1, 8'h02, 32'(value));
      ring_cycles(15);
      check_core_tag_share(value, "second write");
    end

    // random traffic, flits for other nodes and served ones
    flit_random = 1'b1;
    ring_cycles(3000);
    stop_random();
    ring_cycles(4);

    // ring reset alone: the core keeps the old value until the reset value arrives
    ring_access(1'b1, 8'h02, 32'd100);
    ring_cycles(16);
    check_core_tag_share(9'd100, "before ring reset");
    flit_random = 1'b1;
    ring_rst_n = 1'b0;
    ring_cycles(1);
    check_core_tag_share(9'd100, "in ring reset");
    #7.3;
    ring_rst_n = 1'b1;
    ring_cycles(20);
    stop_random();
    check_core_tag_share(9'd64, "after ring reset");
    check(!hold_on_miss_ring, "HOLD_ON_MISS after ring reset");
    ring_access(1'b0, 8'h02, 32'd0);

    // core reset alone: the ring sends its control registers again
    ring_access(1'b1, 8'h02, 32'd37);
    ring_access(1'b1, 8'h01, 32'd1);
    ring_cycles(16);
    flit_random = 1'b1;
    rst_n = 1'b0;
    #13.1;
    check_core_tag_share(9'd64, "in core reset");
    rst_n = 1'b1;
    ring_cycles(16);
    check_core_tag_share(9'd37, "after core reset");
    check(hold_on_miss_ring, "HOLD_ON_MISS kept over a core reset");
    ring_cycles(500);

    // resets of either side in the middle of traffic and TAG_SHARE writes
    for (int round = 0; round < 40; round++) begin
      ring_cycles(3);
      ring_access(1'b1, 8'h02, 32'($urandom_range(0, 300)));
      flit_random = 1'b1;
      ring_cycles($urandom_range(0, 3));
      if (round % 2 == 0) begin
        rst_n = 1'b0;
        #($urandom_range(1, 40) * 1.0);
        rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b0;
        #($urandom_range(1, 40) * 1.0);
        ring_rst_n = 1'b1;
      end
      ring_cycles(6);
      stop_random();
      ring_cycles(20);
      check_core_tag_share(model_tag_share, $sformatf("round %0d after a %s reset", round, round % 2 == 0 ? "core" : "ring"));
    end
    ring_cycles(4);

    $display("ring: %0d flits checked at two cycles, %0d served reads checked", flits_checked, reads_checked);
    if (errors == 0) begin
      $display("UNIT PASS ring");
    end else begin
      $display("UNIT FAIL ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL ring: watchdog");
    $finish;
  end

endmodule
