// Chunk table: the request half (descriptor slot and the copy's bytes left at
// the chunk, written at the cut, read for fault records) and the write half (destination page
// address, written at the translation response, read by the drain). Each half
// is one single-ported macro with its own arbiter.
module chunk_table (
  input  logic        clk,
  input  logic        reset,

  // request half
  input  logic        cut_valid,
  input  logic [7:0]  cut_tag,
  input  logic [7:0]  cut_slot,
  input  logic [31:0] cut_left,
  input  logic        request_read_valid,
  input  logic [7:0]  request_read_tag,
  output logic        request_read_ready,
  output logic        request_read_done,
  output logic [7:0]  request_read_slot,
  output logic [31:0] request_read_left,

  // write half
  input  logic        page_write_valid,
  input  logic [7:0]  page_write_tag,
  input  logic [34:0] page_write_pa,
  output logic        page_write_ready,
  input  logic        page_read_valid,
  input  logic [7:0]  page_read_tag,
  output logic [34:0] page_read_pa
);

  logic [63:0] request_word;
  logic [63:0] page_word;
  logic        request_read;
  logic        request_read_q;
  logic        page_write;

  // the cut never waits; the splitter holds off while a read is pending
  assign request_read       = request_read_valid & ~cut_valid;
  assign request_read_ready = request_read;

  sram_256x64 #(.HOLD_READ_DATA(1'b0)) u_req_ram (
    .clk        (clk),
    .read_en    (request_read),
    .write_en   (cut_valid),
    .addr       (cut_valid ? cut_tag : request_read_tag),
    .write_data ({24'd0, cut_slot, cut_left}),
    .read_data  (request_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_read_q <= 1'b0;
    end else begin
      request_read_q <= request_read;
    end
  end

  assign request_read_done   = request_read_q;
  assign request_read_slot   = request_word[39:32];
  assign request_read_left   = request_word[31:0];

  // The drain reads the page of a granted operation and cannot wait, so a
  // write from the translation response waits for it.
  assign page_write       = page_write_valid & ~page_read_valid;
  assign page_write_ready = ~page_read_valid;

  sram_256x64 #(.HOLD_READ_DATA(1'b0)) u_wr_ram (
    .clk        (clk),
    .read_en    (page_read_valid),
    .write_en   (page_write),
    .addr       (page_read_valid ? page_read_tag : page_write_tag),
    .write_data ({29'd0, page_write_pa}),
    .read_data  (page_word)
  );

  assign page_read_pa = page_word[34:0];

endmodule
