// Flat timing case, top

module case_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire middle;

  case_slice u_slice_n (.clk(clk), .d(in), .q(middle));
  case_slice u_slice_s (.clk(clk), .d(middle), .q(out));
endmodule
