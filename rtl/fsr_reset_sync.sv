// Reset synchronizer wrapper

module fsr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic stage_n;

  // Both stages take the raw reset at once. The first stage is cleared
  // and the second set, so that with inverting outputs no inverter sits
  // between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (sync_reset_n)
  );

endmodule
