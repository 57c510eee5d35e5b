// SLVT share case, a slice with mostly SLVT cells

module fsr_slice (a, y);
  input a;
  output y;
  wire [2:0] n;

  INVx1_ASAP7_75t_SL stage0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL stage1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL stage2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R stage3 (.A(n[2]), .Y(y));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule

module fsr_top (a, y);
  input a;
  output y;
  wire [4:0] n;

  BUFx2_ASAP7_75t_R input0 (.A(a), .Y(n[0]));
  fsr_slice u_slice_nw (.a(n[0]), .y(n[1]));
  fsr_slice u_slice_ne (.a(n[1]), .y(n[2]));
  fsr_slice u_slice_sw (.a(n[2]), .y(n[3]));
  fsr_slice u_slice_se (.a(n[3]), .y(n[4]));
  BUFx2_ASAP7_75t_L output0 (.A(n[4]), .Y(y));
endmodule
