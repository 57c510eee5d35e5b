// Dispatch bank lane

module fsr_dispatch_lane
  import fsr_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [PIXELS-1:0]    valid_map,
  input  logic                 issue,
  input  logic                 d1_wave_last,
  input  logic                 wave_starved,
  output logic                 any,
  output logic                 pick,

  output logic                 table_read_enable,
  output logic [5:0]           table_read_address,
  input  logic [63:0]          table_read_data,
  output logic                 node_read_enable,
  output logic [7:0]           node_read_address,
  input  logic [63:0]          node_read_data,
  output logic                 table_write_enable,
  output logic [5:0]           table_write_address,
  output logic [63:0]          table_write_data,
  output logic [PIXELS-1:0]    valid_clear,
  output logic [LANE_BITS-1:0] lane
);

  logic [PIXELS-1:0] in_wave;
  logic [PIXELS-1:0] wave_map;
  logic [PIXELS-1:0] d1_onehot;
  logic [PIXELS-1:0] d2_onehot;
  logic [PIXELS-1:0] eligible;
  logic [5:0]        index;
  logic              d1_valid;
  logic [5:0]        d1_index;
  logic              d2_valid;
  logic [5:0]        d2_index;
  logic [8:0]        d2_count;
  logic              d2_empty;

  // D0: pick a pixel
  // The wave map is dropped in the cycle after a wave's last beat, when that
  // beat's flag reaches D1, so the end of a wave never has to clear the map
  // in the cycle that decides it.
  assign d1_onehot = d1_valid ? (64'd1 << d1_index) : '0;
  assign d2_onehot = d2_valid ? (64'd1 << d2_index) : '0;
  assign wave_map = d1_wave_last ? '0 : in_wave;
  assign eligible = valid_map & ~wave_map & ~d1_onehot & ~d2_onehot;

  fsr_dispatch_pick u_pick (
    .eligible (eligible),
    .any      (any),
    .index    (index)
  );

  assign pick = issue & any;
  assign table_read_enable = pick;
  assign table_read_address = index;

  // Collect the wave's pixels one stage late
  // A pixel enters the map from D1, since the in-flight mask covers it while
  // it is in D1 and D2. The pick of a wave's last beat is kept out, so that
  // it is eligible again in the next wave. A short wave's map is dropped in
  // the cycle that ends it, when no pick is in D1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_wave <= '0;
    end else begin
      in_wave <= (d1_wave_last | wave_starved) ? '0 : in_wave | d1_onehot;
    end
  end

  // Stage the pick
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= pick;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_index <= index;
    d2_index <= d1_index;
    d2_count <= table_read_data[TABLE_COUNT_MSB:TABLE_COUNT_LSB];
  end

  // D1: read the head node
  assign node_read_enable = d1_valid;
  assign node_read_address = table_read_data[TABLE_HEAD_MSB:TABLE_HEAD_LSB];

  // D2: advance the list
  assign table_write_enable = d2_valid;
  assign table_write_address = d2_index;
  assign table_write_data = {node_read_data[NODE_NEXT_MSB:NODE_NEXT_LSB], 8'd0, d2_count - 9'd1, 39'd0};

  assign d2_empty = d2_count == 9'd1;
  assign valid_clear = d2_empty ? d2_onehot : '0;

  // Place the fragment in its lane
  assign lane = d2_valid ? {1'b1,
                            d2_index[5:3], BANK[1],
                            d2_index[2:0], BANK[0],
                            node_read_data[NODE_COVERAGE_MSB:NODE_COVERAGE_LSB],
                            node_read_data[NODE_ATTR_MSB:NODE_ATTR_LSB],
                            node_read_data[NODE_PRIM_MSB:NODE_PRIM_LSB]} : '0;

endmodule
