// Lowest pixel pick

module fsr_dispatch_pick (
  input  logic [63:0] eligible,
  output logic        any,
  output logic [5:0]  index
);

  logic [7:0]      group_any;
  logic [2:0]      group_index [8];
  logic [2:0]      group_select;

  // Find the lowest set bit of eight
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    logic [2:0] quarter;
    logic       pair_low;
    lowest[2] = ~|bits[3:0];
    quarter = lowest[2] ? bits[6:4] : bits[2:0];
    lowest[1] = ~|quarter[1:0];
    pair_low = lowest[1] ? quarter[2] : quarter[0];
    lowest[0] = ~pair_low;
  endfunction

  // Reduce each group of eight pixels
  for (genvar g = 0; g < 8; g++) begin : gen_group
    assign group_any[g] = |eligible[8*g +: 8];
    assign group_index[g] = lowest(eligible[8*g +: 8]);
  end

  // Combine the groups
  assign any = |group_any;
  assign group_select = lowest(group_any);
  assign index = {group_select, group_index[group_select]};

endmodule
