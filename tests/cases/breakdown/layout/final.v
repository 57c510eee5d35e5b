module case_block (clk,
    in_data,
    out_data);
 input clk;
 input [0:0] in_data;
 output [0:0] out_data;

 wire clk_leaf;
 wire in_buffered;
 wire in_held;
 wire in_late;
 wire count;
 wire count_next;
 wire low;
 wire out_early;

 SDFHx1_ASAP7_75t_L \count_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(in_late),
    .SE(low),
    .SI(low),
    .QN(count));
 NAND2x1_ASAP7_75t_R _101_ (.A(count),
    .B(count),
    .Y(count_next));
 BUFx2_ASAP7_75t_L input1 (.A(in_data[0]),
    .Y(in_buffered));
 BUFx2_ASAP7_75t_R hold1 (.A(in_buffered),
    .Y(in_held));
 BUFx2_ASAP7_75t_R hold2 (.A(in_held),
    .Y(in_late));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R place3 (.A(count_next),
    .Y(out_early));
 BUFx2_ASAP7_75t_L output4 (.A(out_early),
    .Y(out_data[0]));
 INVx2_ASAP7_75t_R spare_g00_inv (.A(low));
 TIELOx1_ASAP7_75t_L _102__1 (.L(low));
endmodule
