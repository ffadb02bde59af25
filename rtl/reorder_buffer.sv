// Reorder buffer: two banks of four 128-bit lanes, addressed by tag. An R beat
// goes straight into its bank unless the drain reads that bank in the same
// cycle or older beats wait in the bank's skid, and then waits in the skid. A
// beat is present from the cycle it is written, or already from the cycle it
// enters an empty skid while its bank is read, since the drain never reads one
// bank three cycles running. Presence is kept per tag and bank, since the two
// beats of a chunk lie in different banks.
module reorder_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // R beat from the read port register
  input  logic            beat_valid,
  input  logic [7:0]      beat_tag,
  input  logic            beat_bank,
  input  logic [511:0]    beat_data,
  input  logic            beat_taken,
  output logic            beat_ready,

  // drain read, one bank per cycle, and the banks it may read next
  input  logic            read_valid,
  input  logic [7:0]      read_tag,
  input  logic            read_bank,
  output logic [511:0]    read_data,
  input  logic            next_read_bank,
  input  logic            later_read_bank,

  // skids after this cycle's writes, and the R beat joining one, for the
  // drain's bank choice
  output logic [1:0][3:0] skid_kept,
  output logic [1:0]      skid_push,

  // beats now present: a skid's head written, or the R beat written or sure to
  // be written next cycle
  output logic [1:0]      commit_skid,
  output logic [1:0][7:0] commit_skid_tag,
  output logic [1:0]      commit_direct,
  output logic [7:0]      commit_direct_tag,

  // presence per tag and bank
  input  logic            clear_valid,
  input  logic [7:0]      clear_tag,
  input  logic [7:0]      lookup_tag,
  output logic [1:0]      lookup_present
);

  localparam int SKID = 9;

  logic [1:0]                 bank_busy;
  logic [1:0]                 to_bank;
  logic [1:0]                 skid_busy;
  logic [1:0]                 write_skid;
  logic [1:0]                 write_direct;
  logic [1:0]                 skid_pop;
  logic [1:0][3:0]            skid_count_q;
  logic [1:0][3:0]            skid_count_next;
  logic [1:0][3:0]            skid_write_q;
  logic [1:0][3:0]            skid_read_q;
  logic [1:0][SKID-1:0][7:0]  skid_tag_q;
  logic [1:0][SKID-1:0][511:0] skid_data_q;
  logic [1:0][SKID-1:0]       skid_clk;
  logic [1:0]                 ram_write;
  logic [1:0]                 ram_read;
  logic [1:0][7:0]            ram_addr;
  logic [1:0][7:0]            write_tag;
  logic [1:0][511:0]          write_data;
  logic [1:0][511:0]          bank_data;
  logic                       beat_ready_q;
  logic                       read_q;
  logic                       read_bank_q;
  logic [511:0]               read_data_q;
  logic [255:0][1:0]          present_q;

  // Skid heads. The head's tag is kept in its own register, so the commit
  // that the drain compares against comes from flops.
  logic [1:0][7:0]   skid_head_tag;
  logic [1:0][7:0]   skid_head_tag_q;
  logic [1:0][511:0] skid_head_data;
  logic [1:0][3:0]   skid_read_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      skid_head_data[b] = '0;
      for (int e = 0; e < SKID; e++) begin
        if (skid_read_q[b] == 4'(e)) begin
          skid_head_data[b] = skid_head_data[b] | skid_data_q[b][e];
        end
      end
    end
  end

  assign skid_head_tag = skid_head_tag_q;

  logic [1:0][7:0] skid_next_tag;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      skid_next_tag[b] = '0;
      for (int e = 0; e < SKID; e++) begin
        if (skid_read_next[b] == 4'(e)) begin
          skid_next_tag[b] = skid_next_tag[b] | skid_tag_q[b][e];
        end
      end
      if (skid_push[b] && (skid_write_q[b] == skid_read_next[b])) begin
        skid_next_tag[b] = beat_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    skid_head_tag_q <= skid_next_tag;
  end

  // bank choice
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b]       = read_valid & (read_bank == b[0]);
      to_bank[b]         = beat_valid & (beat_bank == b[0]);
      skid_busy[b]       = (skid_count_q[b] != 4'd0);
      write_skid[b]      = skid_busy[b] & ~bank_busy[b];
      write_direct[b]    = to_bank[b] & ~skid_busy[b] & ~bank_busy[b];
      skid_push[b]       = to_bank[b] & ~write_direct[b];
      skid_pop[b]        = write_skid[b];
      skid_kept[b]       = skid_count_q[b] - {3'b0, skid_pop[b]};
      skid_count_next[b] = skid_kept[b] + {3'b0, skid_push[b]};
      ram_write[b]       = write_skid[b] | write_direct[b];
      ram_read[b]        = bank_busy[b];
      write_tag[b]       = skid_busy[b] ? skid_head_tag[b] : beat_tag;
      write_data[b]      = skid_busy[b] ? skid_head_data[b] : beat_data;
      ram_addr[b]        = ram_read[b] ? read_tag : write_tag[b];
    end
  end

  // Commits toward the drain windows. skid_busy_q repeats skid_busy in a
  // register of its own, apart from the data multiplexers that skid_busy drives.
  // A direct commit of a beat that enters its empty skid is safe because the
  // skid writes it in the next cycle, or in the one after if the drain reads
  // the bank again, and then the requests prepared now are for the other bank.
  logic [1:0] skid_busy_q;

  assign commit_skid_tag   = skid_head_tag;
  assign commit_skid       = skid_busy_q & ~bank_busy;
  assign commit_direct     = to_bank & ~skid_busy_q;
  assign commit_direct_tag = beat_tag;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      skid_read_next[b] = skid_read_q[b];
      if (skid_pop[b]) begin
        skid_read_next[b] = (skid_read_q[b] == 4'(SKID - 1)) ? 4'd0 : skid_read_q[b] + 4'd1;
      end
    end
  end

  // A skid that is not empty writes an entry in one of the next two cycles,
  // unless the drain may read its bank in both. Ready for the next cycle then
  // needs room for the beat taken now, and in that case for one more.
  logic [1:0] skid_room;
  logic [1:0] read_twice;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_twice[b] = (next_read_bank == b[0]) & (later_read_bank == b[0]);
      skid_room[b]  = ({1'b0, skid_count_next[b]} + {4'd0, beat_taken} + {4'd0, read_twice[b]}) <= 5'(SKID);
    end
  end

  // skid pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count_q <= '0;
      skid_busy_q  <= '0;
      skid_write_q <= '0;
      skid_read_q  <= '0;
      beat_ready_q <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        skid_count_q[b] <= skid_count_next[b];
        skid_busy_q[b]  <= (skid_count_next[b] != 4'd0);
        if (skid_push[b]) begin
          skid_write_q[b] <= (skid_write_q[b] == 4'(SKID - 1)) ? 4'd0 : skid_write_q[b] + 4'd1;
        end
        skid_read_q[b] <= skid_read_next[b];
      end
      beat_ready_q <= &skid_room;
    end
  end

  assign beat_ready = beat_ready_q;

  // skid entries
  for (genvar b = 0; b < 2; b++) begin : g_skid_bank
    for (genvar e = 0; e < SKID; e++) begin : g_entry
      logic load;

      assign load = skid_push[b] & (skid_write_q[b] == e[3:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load | reset),
        .test_enable (scan_en),
        .gated_clk   (skid_clk[b][e])
      );

      logic [7:0]   tag_q;
      logic [511:0] data_q;

      always_ff @(posedge skid_clk[b][e]) begin
        tag_q  <= beat_tag;
        data_q <= beat_data;
      end

      assign skid_tag_q[b][e]  = tag_q;
      assign skid_data_q[b][e] = data_q;
    end
  end

  // bank 0
  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b0_l0 (
    .clk        (clk),
    .read_en    (ram_read[0]),
    .write_en   (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (write_data[0][127:0]),
    .read_data  (bank_data[0][127:0])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b0_l1 (
    .clk        (clk),
    .read_en    (ram_read[0]),
    .write_en   (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (write_data[0][255:128]),
    .read_data  (bank_data[0][255:128])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b0_l2 (
    .clk        (clk),
    .read_en    (ram_read[0]),
    .write_en   (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (write_data[0][383:256]),
    .read_data  (bank_data[0][383:256])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b0_l3 (
    .clk        (clk),
    .read_en    (ram_read[0]),
    .write_en   (ram_write[0]),
    .addr       (ram_addr[0]),
    .write_data (write_data[0][511:384]),
    .read_data  (bank_data[0][511:384])
  );

  // bank 1
  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b1_l0 (
    .clk        (clk),
    .read_en    (ram_read[1]),
    .write_en   (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (write_data[1][127:0]),
    .read_data  (bank_data[1][127:0])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b1_l1 (
    .clk        (clk),
    .read_en    (ram_read[1]),
    .write_en   (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (write_data[1][255:128]),
    .read_data  (bank_data[1][255:128])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b1_l2 (
    .clk        (clk),
    .read_en    (ram_read[1]),
    .write_en   (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (write_data[1][383:256]),
    .read_data  (bank_data[1][383:256])
  );

  sram_256x128 #(.HOLD_READ_DATA(1'b0)) u_ram_b1_l3 (
    .clk        (clk),
    .read_en    (ram_read[1]),
    .write_en   (ram_write[1]),
    .addr       (ram_addr[1]),
    .write_data (write_data[1][511:384]),
    .read_data  (bank_data[1][511:384])
  );

  // bank mux register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q      <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      read_q      <= read_valid;
      read_bank_q <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data_q <= read_bank_q ? bank_data[1] : bank_data[0];
    end
  end

  assign read_data = read_data_q;

  // Presence is cleared when the tag is given out, so it needs no reset.
  always_ff @(posedge clk) begin
    if (clear_valid) begin
      present_q[clear_tag] <= 2'b00;
    end
    for (int b = 0; b < 2; b++) begin
      if (commit_skid[b]) begin
        present_q[commit_skid_tag[b]][b] <= 1'b1;
      end
      if (commit_direct[b]) begin
        present_q[beat_tag][b] <= 1'b1;
      end
    end
  end

  assign lookup_present = present_q[lookup_tag];

  // assertions count from the first reset
  logic reset_seen_q;
  logic planned_bank_q;
  logic read_before_q;
  logic read_bank_before_q;

  always_ff @(posedge clk) begin
    planned_bank_q     <= next_read_bank;
    read_before_q      <= read_q;
    read_bank_before_q <= read_bank_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_skid_bound: assert (!(skid_push[0] && (skid_kept[0] == 4'(SKID))) && !(skid_push[1] && (skid_kept[1] == 4'(SKID))));
      a_read_planned: assert (!read_valid || (read_bank == planned_bank_q));
      a_third_read: assert (!(read_valid && read_q && read_before_q && (read_bank == read_bank_q)
                              && (read_bank == read_bank_before_q)));
      a_skid_busy: assert (skid_busy_q == skid_busy);
    end
  end

endmodule
