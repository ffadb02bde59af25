// Per-tag chunk flags and the next-tag links, written when the chunk is cut.
// The read flags give the chunk's AR: none for a release chunk or a chunk that
// lies inside a source beat that the chunk beside it reads.
module tag_table (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // chunk cut
  input  logic       cut_valid,
  input  logic [7:0] cut_tag,
  input  logic [3:0] cut_stream,
  input  logic       cut_read,
  input  logic       cut_two_beats,
  input  logic [5:0] cut_src_block,
  input  logic       cut_release,
  input  logic       cut_page_start,
  input  logic       cut_last,
  input  logic       link_valid,
  input  logic [7:0] link_tag,

  // events
  input  logic       translated_valid,
  input  logic [7:0] translated_tag,
  input  logic       replayed_valid,
  input  logic [7:0] replayed_tag,

  // translation response
  input  logic [7:0] response_tag,
  output logic [3:0] response_stream,
  output logic       response_read,
  output logic       response_two_beats,
  output logic [5:0] response_src_block,
  output logic       response_page_start,
  output logic       response_release,

  // drain window load
  input  logic [7:0] load_tag,
  output logic       load_page_start,
  output logic       load_replayed,
  output logic       load_translated,
  output logic [7:0] load_link,

  // write credit
  input  logic [7:0] credit_tag,
  output logic [7:0] credit_link,

  // retirement
  input  logic [7:0] retire_tag,
  output logic       retire_last,
  output logic       retire_read,
  output logic       retire_release,
  output logic [7:0] retire_link
);

  // fields written at the cut
  logic [255:0][3:0] stream_q;
  logic [255:0]      read_q;
  logic [255:0]      two_beats_q;
  logic [255:0][5:0] src_block_q;
  logic [255:0]      release_q;
  logic [255:0]      page_start_q;
  logic [255:0]      last_q;
  logic [255:0][7:0] link_q;
  logic [255:0]      translated_q;
  logic [255:0]      replayed_q;

  // links and fixed fields load rarely, so each group of 16 tags has its own gate
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic cut_hit;
    logic link_hit;
    logic group_clk;

    assign cut_hit  = cut_valid & (cut_tag[7:4] == g[3:0]);
    assign link_hit = link_valid & (link_tag[7:4] == g[3:0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cut_hit | link_hit | reset),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar t = 0; t < 16; t++) begin : g_tag
      logic [3:0] stream_q_t;
      logic       read_q_t;
      logic       two_beats_q_t;
      logic [5:0] src_block_q_t;
      logic       release_q_t;
      logic       page_start_q_t;
      logic       last_q_t;
      logic [7:0] link_q_t;

      always_ff @(posedge group_clk) begin
        if (cut_hit && (cut_tag[3:0] == t[3:0])) begin
          stream_q_t     <= cut_stream;
          read_q_t       <= cut_read;
          two_beats_q_t  <= cut_two_beats;
          src_block_q_t  <= cut_src_block;
          release_q_t    <= cut_release;
          page_start_q_t <= cut_page_start;
          last_q_t       <= cut_last;
        end
        if (link_hit && (link_tag[3:0] == t[3:0])) begin
          link_q_t <= cut_tag;
        end
      end

      assign stream_q[16*g + t]     = stream_q_t;
      assign read_q[16*g + t]       = read_q_t;
      assign two_beats_q[16*g + t]  = two_beats_q_t;
      assign src_block_q[16*g + t]  = src_block_q_t;
      assign release_q[16*g + t]    = release_q_t;
      assign page_start_q[16*g + t] = page_start_q_t;
      assign last_q[16*g + t]       = last_q_t;
      assign link_q[16*g + t]       = link_q_t;
    end
  end

  // flags set by events and cleared when the tag is given out
  always_ff @(posedge clk) begin
    if (reset) begin
      translated_q <= '0;
      replayed_q   <= '0;
    end else begin
      if (translated_valid) begin
        translated_q[translated_tag] <= 1'b1;
      end
      if (replayed_valid) begin
        replayed_q[replayed_tag] <= 1'b1;
      end
      if (cut_valid) begin
        translated_q[cut_tag] <= 1'b0;
        replayed_q[cut_tag]   <= 1'b0;
      end
    end
  end

  assign response_stream     = stream_q[response_tag];
  assign response_read       = read_q[response_tag];
  assign response_two_beats  = two_beats_q[response_tag];
  assign response_src_block  = src_block_q[response_tag];
  assign response_page_start = page_start_q[response_tag];
  assign response_release    = release_q[response_tag];

  assign load_page_start = page_start_q[load_tag];
  assign load_replayed   = replayed_q[load_tag];
  assign load_translated = translated_q[load_tag];
  assign load_link       = link_q[load_tag];

  assign credit_link = link_q[credit_tag];

  assign retire_last    = last_q[retire_tag];
  assign retire_read    = read_q[retire_tag];
  assign retire_release = release_q[retire_tag];
  assign retire_link    = link_q[retire_tag];

endmodule
