// Sorter slice

module fsr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [71:0]  quad_data,
  input  logic         quad_last,

  input  logic [2:0]   cfg_wave_beats,

  output logic         event_quad,
  output logic [2:0]   event_fragments,
  output logic         event_wave,
  output logic         event_bin,
  output logic         event_bin_full,

  output logic         wave_valid,
  input  logic         wave_ready,
  output logic [211:0] wave_data,
  output logic [9:0]   wave_bin,
  output logic         wave_last,
  output logic         wave_bin_last,

  input  logic [256:0] wb_in,
  output logic [256:0] wb_out
);

  // BODY

endmodule
