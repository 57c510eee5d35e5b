// Writeback register

module fsr_writeback
  import fsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [WRITEBACK_BITS-1:0] wb_in,
  output logic [WRITEBACK_BITS-1:0] wb_out
);

  logic                      data_clk;
  logic                      valid_q;
  logic [WRITEBACK_BITS-2:0] data_q;

  // Load the valid bit every cycle
  always_ff @(posedge clk) begin
    valid_q <= wb_in[WRITEBACK_BITS-1];
  end

  // Load the data only with a valid beat
  fsr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wb_in[WRITEBACK_BITS-1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= wb_in[WRITEBACK_BITS-2:0];
  end

  assign wb_out = {valid_q, data_q};

endmodule
