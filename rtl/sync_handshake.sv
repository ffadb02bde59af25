// Multi-bit crossing by toggle request and acknowledge. The source loads its
// data register and toggles the request; the destination copies the register
// once the synchronized request differs from its acknowledge, and the
// acknowledge returns through a second synchronizer to end the transfer.
//
// Either side may be reset alone, and neither then locks up or delivers a torn
// value. A reset source clears its request and stays busy for SOURCE_SETTLE
// cycles, which must cover three destination and three source cycles, so
// that a request still in flight is answered first; a destination left with
// the old acknowledge takes the held register again, an old value, since the
// register has no reset and loads only while idle. A reset destination spends
// three cycles copying the request into its acknowledge without taking data,
// because the request in its synchronizer may be stale while the source loads
// new data. A transfer in flight at a reset may be lost, so users resend what
// matters once the reset side is up again.
module sync_handshake #(
  parameter int               WIDTH         = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE   = '0,
  parameter bit               GATE_DATA     = 1'b0,
  parameter int               SOURCE_SETTLE = 4
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             test_enable
);

  localparam int SETTLE_BITS = $clog2(SOURCE_SETTLE + 1);

  logic                   src_req_q;
  logic [SETTLE_BITS-1:0] src_settle_q;
  logic [WIDTH-1:0]       src_data_q;
  logic                   src_ack;
  logic                   src_take;

  logic                   dst_ack_q;
  logic [2:0]             dst_settle_q;
  logic                   dst_valid_q;
  logic [WIDTH-1:0]       dst_data_q;
  logic                   dst_req;
  logic                   dst_take;

  // source side
  sync_bit u_ack_sync (
    .clk      (src_clk),
    .reset    (src_reset),
    .data_in  (dst_ack_q),
    .data_out (src_ack)
  );

  assign src_busy = (src_req_q != src_ack) | (src_settle_q != '0);
  assign src_take = src_send & ~src_busy & ~src_reset;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      src_req_q    <= 1'b0;
      src_settle_q <= SETTLE_BITS'(SOURCE_SETTLE);
    end else begin
      if (src_settle_q != '0) begin
        src_settle_q <= src_settle_q - 1'b1;
      end
      if (src_take) begin
        src_req_q <= ~src_req_q;
      end
    end
  end

  // The held register must not move during a source reset, so its gate
  // enable leaves out the reset.
  if (GATE_DATA) begin : g_src_gate
    logic src_data_clk;

    clock_gate u_src_gate (
      .clk         (src_clk),
      .enable      (src_take),
      .test_enable (test_enable),
      .gated_clk   (src_data_clk)
    );

    always_ff @(posedge src_data_clk) begin
      src_data_q <= src_data;
    end
  end else begin : g_src_plain
    always_ff @(posedge src_clk) begin
      if (src_take) begin
        src_data_q <= src_data;
      end
    end
  end

  // destination side
  sync_bit u_req_sync (
    .clk      (dst_clk),
    .reset    (dst_reset),
    .data_in  (src_req_q),
    .data_out (dst_req)
  );

  assign dst_take = (dst_req != dst_ack_q) & ~dst_settle_q[2];

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_ack_q    <= 1'b0;
      dst_settle_q <= 3'b111;
      dst_valid_q  <= 1'b0;
    end else begin
      dst_ack_q    <= dst_req;
      dst_settle_q <= {dst_settle_q[1:0], 1'b0};
      dst_valid_q  <= dst_take;
    end
  end

  if (GATE_DATA) begin : g_dst_gate
    logic dst_data_clk;

    clock_gate u_dst_gate (
      .clk         (dst_clk),
      .enable      (dst_take | dst_reset),
      .test_enable (test_enable),
      .gated_clk   (dst_data_clk)
    );

    always_ff @(posedge dst_data_clk) begin
      if (dst_reset) begin
        dst_data_q <= RESET_VALUE;
      end else begin
        dst_data_q <= src_data_q;
      end
    end
  end else begin : g_dst_plain
    always_ff @(posedge dst_clk) begin
      if (dst_reset) begin
        dst_data_q <= RESET_VALUE;
      end else if (dst_take) begin
        dst_data_q <= src_data_q;
      end
    end
  end

  assign dst_valid = dst_valid_q;
  assign dst_data  = dst_data_q;

endmodule
