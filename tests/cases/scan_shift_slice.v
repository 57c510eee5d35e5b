// Scan shift case, one chain with an extra inversion

module fsr_slice (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] middle;
  wire inverted;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_R chain1_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R chain2_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_R chain3_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_R chain4_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  INVx1_ASAP7_75t_R chain5_extra (.A(middle[5]), .Y(inverted));
  SDFHx1_ASAP7_75t_R chain5_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(inverted), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_R chain6_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_R chain7_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
endmodule
