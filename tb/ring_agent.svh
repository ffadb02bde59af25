// Register ring: flit driver, pass-through checker and register model

typedef struct {
  logic valid;
  logic done;
  logic [3:0] hop;
  logic write;
  logic [7:0] addr;
  logic [31:0] data;
} flit_t;

typedef enum int { FLIT_NORMAL, FLIT_LOST, FLIT_EITHER } flit_fate_e;

class RingAgent;
  RefModel ref_model;
  Rng rng;
  real clk_period_ns;

  // ring-side registers
  logic control;
  logic [8:0] tag_share;
  int revision;

  // traffic
  flit_t queue[$];
  int queue_id[$];
  int background_pm = 0;
  int next_id;
  logic [31:0] results[int];
  flit_t drive;
  int drive_id;

  // flits in the node, by arrival edge
  flit_t in_flit[4];
  flit_t expect_flit[4];
  flit_fate_e fate[4];
  int flit_id[4];
  longint arrival_cycle[4];
  bit judge_snapshot[4];

  // ring reset tracking
  bit in_reset_phase;
  int fall_edges;
  int rise_edges;
  int quiet_edges;
  longint flits_checked;
  longint reads_served;

  function new(RefModel ref_model, longint unsigned seed, real clk_period_ns);
    this.ref_model = ref_model;
    this.clk_period_ns = clk_period_ns;
    rng = new(seed ^ 64'h5196_0000_0000_0009);
    control = 0;
    tag_share = 9'(TAG_SHARE_RESET);
    revision = -1;
    next_id = 0;
    drive = '{default: '0};
    drive_id = -1;
    for (int i = 0; i < 4; i++) begin
      in_flit[i] = '{default: '0};
      expect_flit[i] = '{default: '0};
      fate[i] = FLIT_LOST;
      flit_id[i] = -1;
      arrival_cycle[i] = 0;
      judge_snapshot[i] = 0;
    end
    in_reset_phase = 1;
    fall_edges = 2;
    rise_edges = 0;
    quiet_edges = 0;
    flits_checked = 0;
    reads_served = 0;
  endfunction

  function int send(logic write, logic [7:0] addr, logic [31:0] data, int hop = 0, bit done = 0);
    flit_t f;
    f.valid = 1;
    f.done = done;
    f.hop = 4'(hop);
    f.write = write;
    f.addr = addr;
    f.data = data;
    queue.push_back(f);
    queue_id.push_back(next_id);
    return next_id++;
  endfunction

  function bit has_result(int id);
    return results.exists(id);
  endfunction

  function longint core_cycles(int ring_cycles);
    return longint'($ceil(real'(ring_cycles) * real'(RING_PERIOD_PS) / 1000.0 / clk_period_ns));
  endfunction

  // value a read of this node returns, for the registers the ring side owns
  function logic [31:0] register_value(logic [7:0] addr, output bit from_snapshot);
    from_snapshot = 0;
    case (addr)
      REG_ID: return {16'hDCE0, 8'(revision < 0 ? 1 : revision), 8'(NUM_STREAMS)};
      REG_CONTROL: return {31'd0, control};
      REG_TAG_SHARE: return {23'd0, tag_share};
      REG_STREAM_FAULT, REG_STREAM_AT_MMU, REG_TAGS_FREE, REG_SLOTS_FREE, REG_COUNT_COPIES, REG_COUNT_FAULTS,
      REG_COUNT_REPLAYS, REG_COUNT_REPLAY_DROPS, REG_COUNT_AXI_ERRORS, REG_COUNT_STRAY_RSP, REG_COUNT_REPLAY_WAIT,
      REG_COUNT_BAD_DESC: begin
        from_snapshot = 1;
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  function void ring_reset_values();
    control = 0;
    tag_share = 9'(TAG_SHARE_RESET);
  endfunction

  function void step(logic ring_rst_n, flit_t out);
    int k = int'(ring_cycle % 4);
    int j = int'((ring_cycle + 2) % 4);
    flit_t f = drive;
    flit_t e;
    flit_fate_e this_fate;

    // reset phase of the flit that arrives now
    if (ring_rst_n !== 1'b1) begin
      if (!in_reset_phase) fall_edges = 0;
      in_reset_phase = 1;
      fall_edges++;
      rise_edges = 0;
      this_fate = fall_edges == 1 ? FLIT_EITHER : FLIT_LOST;
      if (fall_edges == 2) ring_reset_values();
    end else if (in_reset_phase) begin
      rise_edges++;
      this_fate = rise_edges < 4 ? FLIT_LOST : FLIT_EITHER;
      if (rise_edges == 4) begin
        in_reset_phase = 0;
        quiet_edges = 0;
        ring_reset_values();
        ref_model.tag_share_value = TAG_SHARE_RESET;
        ref_model.tag_share_settled = cycle + core_cycles(SNAPSHOT_AGE_RING + 2) + 8;
      end
    end else begin
      this_fate = FLIT_NORMAL;
      quiet_edges++;
    end

    // output of the flit that arrived two edges ago
    check_out(j, out);

    // the flit that arrives now
    e = f;
    judge_snapshot[k] = 0;
    if (f.valid && !f.done) begin
      if (f.hop != 0) e.hop = f.hop - 1;
      else begin
        bit snap;
        logic [31:0] v = register_value(f.addr, snap);
        e.done = 1;
        if (this_fate == FLIT_NORMAL) begin
          if (f.write) begin
            if (f.addr == REG_CONTROL) control = f.data[0];
            if (f.addr == REG_TAG_SHARE) begin
              tag_share = f.data[8:0];
              ref_model.tag_share_value = int'(f.data[8:0]);
              ref_model.tag_share_settled = cycle + core_cycles(SNAPSHOT_AGE_RING + 2) + 8;
            end
          end else begin
            e.data = v;
            judge_snapshot[k] = snap && quiet_edges > SNAPSHOT_AGE_RING + 8;
          end
        end else if (!f.write)
          e.data = v;
      end
    end
    in_flit[k] = f;
    expect_flit[k] = e;
    fate[k] = this_fate;
    flit_id[k] = drive_id;
    arrival_cycle[k] = cycle;

    // next flit
    if (queue.size() > 0) begin
      drive = queue.pop_front();
      drive_id = queue_id.pop_front();
    end else begin
      drive_id = -1;
      drive = '{default: '0};
      if (background_pm > 0 && rng.chance(background_pm)) begin
        drive.valid = 1;
        drive.done = rng.chance(300);
        drive.hop = drive.done ? 4'(rng.next()) : 4'(rng.range(1, 15));
        drive.write = rng.chance(500);
        drive.addr = 8'(rng.next());
        drive.data = 32'(rng.next());
      end else begin
        // an idle slot still carries noise in its fields
        drive.hop = 4'(rng.next());
        drive.addr = 8'(rng.next());
        drive.data = 32'(rng.next());
        drive.write = rng.chance(500);
        drive.done = rng.chance(500);
      end
    end
  endfunction

  function void check_out(int j, flit_t out);
    flit_t e = expect_flit[j];
    flit_t f = in_flit[j];
    string what;
    if (ring_cycle < 6) return;
    what = $sformatf("ring flit in valid %0d done %0d hop %0d write %0d addr 0x%02h data 0x%08h",
                     f.valid, f.done, f.hop, f.write, f.addr, f.data);
    flits_checked++;
    case (fate[j])
      FLIT_LOST: begin
        if (out.valid !== 1'b0) fail($sformatf("%s: ring_out_valid high during ring reset", what));
        return;
      end
      FLIT_EITHER: if (out.valid === 1'b0) return;
      default: ;
    endcase
    if (out.valid !== e.valid) begin
      fail($sformatf("%s: ring_out_valid is %0d two ring cycles later", what, out.valid));
      return;
    end
    if (!e.valid) return;
    if (out.done !== e.done || out.hop !== e.hop || out.write !== e.write || out.addr !== e.addr)
      fail($sformatf("%s: left as done %0d hop %0d write %0d addr 0x%02h, expected done %0d hop %0d", what, out.done,
                     out.hop, out.write, out.addr, e.done, e.hop));
    if (f.valid && !f.done && f.hop == 0 && !f.write) begin
      reads_served++;
      if (flit_id[j] >= 0) results[flit_id[j]] = out.data;
      if (f.addr == REG_ID && fate[j] == FLIT_NORMAL) begin
        if (out.data[7:0] != 8'(NUM_STREAMS))
          fail($sformatf("ID reads 0x%08h: the design has NUM_STREAMS = %0d, the testbench is built for %0d",
                         out.data, out.data[7:0], NUM_STREAMS));
        else if (out.data[31:16] != 16'hDCE0 || (out.data[15:8] != 8'd1 && out.data[15:8] != 8'd2))
          fail($sformatf("%s: ID reads 0x%08h", what, out.data));
        else revision = int'(out.data[15:8]);
      end else if (judge_snapshot[j]) begin
        longint first = arrival_cycle[j] - core_cycles(SNAPSHOT_AGE_RING) - 8;
        ref_model.check_snapshot(f.addr, out.data, first, cycle);
      end else if (fate[j] == FLIT_NORMAL && !is_snapshot(f.addr) && out.data !== e.data)
        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, out.data, e.data));
    end else if (out.data !== e.data)
      fail($sformatf("%s: data left as 0x%08h, expected 0x%08h", what, out.data, e.data));
  endfunction

  function bit is_snapshot(logic [7:0] addr);
    return addr inside {[8'h10 : 8'h13], [8'h20 : 8'h27]};
  endfunction
endclass
