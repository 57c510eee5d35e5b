// Sorter formats

package fsr_pkg;

  // Quad fields
  localparam int QUAD_BITS = 72;
  localparam int QUAD_BIN_MSB = 71;
  localparam int QUAD_BIN_LSB = 62;
  localparam int QUAD_Y_MSB = 61;
  localparam int QUAD_Y_LSB = 59;
  localparam int QUAD_X_MSB = 58;
  localparam int QUAD_X_LSB = 56;
  localparam int QUAD_COVERAGE_MSB = 55;
  localparam int QUAD_COVERAGE_LSB = 40;
  localparam int QUAD_PRIM_MSB = 39;
  localparam int QUAD_PRIM_LSB = 16;
  localparam int QUAD_ATTR_MSB = 15;
  localparam int QUAD_ATTR_LSB = 0;

  // Node word fields
  localparam int NODE_PRIM_MSB = 63;
  localparam int NODE_PRIM_LSB = 40;
  localparam int NODE_ATTR_MSB = 39;
  localparam int NODE_ATTR_LSB = 24;
  localparam int NODE_COVERAGE_MSB = 23;
  localparam int NODE_COVERAGE_LSB = 20;
  localparam int NODE_NEXT_MSB = 19;
  localparam int NODE_NEXT_LSB = 12;

  // Table word fields
  localparam int TABLE_HEAD_MSB = 63;
  localparam int TABLE_HEAD_LSB = 56;
  localparam int TABLE_TAIL_MSB = 55;
  localparam int TABLE_TAIL_LSB = 48;
  localparam int TABLE_COUNT_MSB = 47;
  localparam int TABLE_COUNT_LSB = 39;

  // Wave lane fields
  localparam int LANE_BITS = 53;
  localparam int LANE_VALID = 52;
  localparam int LANE_Y_MSB = 51;
  localparam int LANE_Y_LSB = 48;
  localparam int LANE_X_MSB = 47;
  localparam int LANE_X_LSB = 44;
  localparam int LANE_COVERAGE_MSB = 43;
  localparam int LANE_COVERAGE_LSB = 40;
  localparam int LANE_ATTR_MSB = 39;
  localparam int LANE_ATTR_LSB = 24;
  localparam int LANE_PRIM_MSB = 23;
  localparam int LANE_PRIM_LSB = 0;

  // Sizes
  localparam int BANKS = 4;
  localparam int NODES = 256;
  localparam int PIXELS = 64;
  localparam int WAVE_BITS = BANKS * LANE_BITS;
  localparam int WRITEBACK_BITS = 257;
  localparam int SLICE_SCAN_CHAINS = 8;

endpackage
