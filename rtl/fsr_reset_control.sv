// Reset control

module fsr_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic slice_reset_n,
  output logic core_reset_n,
  output logic axi_reset_n
);

  logic core_sync_n;
  logic axi_sync_n;
  logic core_select_n;
  logic axi_select_n;

  // Synchronize each reset on its own clock
  fsr_reset_sync u_core_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_sync_n)
  );

  fsr_reset_sync u_axi_sync (
    .clk          (axi_clk),
    .reset_n      (s_axi_aresetn),
    .sync_reset_n (axi_sync_n)
  );

  // Bypass the synchronizers for scan
  assign core_select_n = test_mode ? rst_n : core_sync_n;
  assign axi_select_n = test_mode ? s_axi_aresetn : axi_sync_n;

  // Register the core reset for the slices
  always_ff @(posedge clk) begin
    slice_reset_n <= core_select_n;
  end

  // Register it once more for the top's own logic
  // Each slice registers its rst_n once, so this second stage makes the top
  // and all four slices enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    core_reset_n <= slice_reset_n;
  end

  // Register the AXI reset
  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_select_n;
  end

endmodule
