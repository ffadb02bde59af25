// Read issue: AR queue and port, R port register, and per-tag beat state. Each
// tag keeps the bank of its next beat, set when its AR is queued, and the
// response of its last failing beat.
module read_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_gate,

  // reads from translation
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [7:0]   ar_tag,
  input  logic [46:6]  ar_addr,
  input  logic         ar_two_beats,

  // AXI4 read channels
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [7:0]   axi_arid,
  output logic [46:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [7:0]   axi_rid,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,

  // beat toward the reorder buffer
  input  logic         beat_ready,
  output logic         beat_taken,
  output logic         beat_valid,
  output logic [7:0]   beat_tag,
  output logic         beat_bank,
  output logic [511:0] beat_data,

  // read error of a retiring chunk
  input  logic [7:0]   error_tag,
  input  logic         error_read,
  output logic [1:0]   error_resp
);

  // AR queue
  logic        queue_empty;
  logic        queue_full;
  logic [49:0] queue_head;
  logic        queue_pop;
  logic        ar_push;

  assign ar_ready = ~queue_full;
  assign ar_push  = ar_valid & ~queue_full;

  flop_fifo #(.WIDTH(50), .DEPTH(4)) u_ar_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (ar_push),
    .push_data ({ar_tag, ar_addr, ar_two_beats}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     ()
  );

  // AR port register
  logic        ar_valid_q;
  logic [7:0]  ar_tag_q;
  logic [46:6] ar_addr_q;
  logic        ar_two_beats_q;
  logic        ar_sent;
  logic        ar_load;

  assign axi_arvalid = ar_valid_q & ~port_gate;
  assign ar_sent     = axi_arvalid & axi_arready;
  assign ar_load     = ~ar_valid_q | ar_sent;
  assign queue_pop   = ar_load & ~queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= ~queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {ar_tag_q, ar_addr_q, ar_two_beats_q} <= queue_head;
    end
  end

  assign axi_arid    = ar_tag_q;
  assign axi_araddr  = {ar_addr_q, 6'd0};
  assign axi_arlen   = {7'd0, ar_two_beats_q};
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'd1;

  // R port register
  logic         r_valid_q;
  logic [7:0]   r_id_q;
  logic [511:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_taken;

  assign axi_rready = beat_ready & ~port_gate;
  assign r_taken    = axi_rvalid & axi_rready;
  assign beat_taken = r_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (r_taken) begin
      r_id_q   <= axi_rid;
      r_data_q <= axi_rdata;
      r_resp_q <= axi_rresp;
    end
  end

  // per-tag beat state, set when the AR is queued
  logic [255:0]      bank_q;
  logic [255:0][1:0] resp_q;

  always_ff @(posedge clk) begin
    if (ar_push) begin
      bank_q[ar_tag]  <= ar_addr[6];
      resp_q[ar_tag]  <= 2'd0;
    end
    if (r_valid_q) begin
      bank_q[r_id_q]  <= ~bank_q[r_id_q];
      if (r_resp_q != 2'd0) begin
        resp_q[r_id_q] <= r_resp_q;
      end
    end
  end

  assign beat_valid = r_valid_q;
  assign beat_tag   = r_id_q;
  assign beat_bank  = bank_q[r_id_q];
  assign beat_data  = r_data_q;

  // A chunk without an AR never reset its tag's response, which may be the
  // previous owner's.
  assign error_resp = error_read ? resp_q[error_tag] : 2'd0;

  // assertions count from the first reset
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !reset) begin
      a_no_beat_collision: assert (!(ar_push && r_valid_q && (ar_tag == r_id_q)));
    end
  end

endmodule
