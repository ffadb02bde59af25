// Lowest set bit of a 256-bit map, as 16 groups of 16
module find_first_256 (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  logic [15:0]      group_any;
  logic [15:0][3:0] group_index;
  logic [3:0]       first_group;

  function automatic logic [3:0] first16(input logic [15:0] value);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    logic [3:0] result;
    result[3] = ~|value[7:0];
    half      = result[3] ? value[15:8] : value[7:0];
    result[2] = ~|half[3:0];
    quarter   = result[2] ? half[7:4] : half[3:0];
    result[1] = ~|quarter[1:0];
    pair      = result[1] ? quarter[3:2] : quarter[1:0];
    result[0] = ~pair[0];
    return result;
  endfunction

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |bits[16*g +: 16];
      group_index[g] = first16(bits[16*g +: 16]);
    end
  end

  assign first_group = first16(group_any);
  assign found       = |group_any;
  assign index       = {first_group, group_index[first_group]};

endmodule
