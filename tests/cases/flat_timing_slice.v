// Flat timing case, slice

module case_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  wire n0;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_R input0 (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d_buffered), .QN(n0));
  INVx1_ASAP7_75t_R stage1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R stage2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R stage3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R output0 (.A(n3), .Y(q));
endmodule
