// Fragment sorter top

module fsr_top #(
  parameter int QUAD_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [3:0]   rast_lane_valid,
  input  logic [3:0]   rast_last,
  input  logic [287:0] rast_quad,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         wave0_valid,
  input  logic         wave0_ready,
  output logic [211:0] wave0_data,
  output logic [9:0]   wave0_bin,
  output logic         wave0_last,
  output logic         wave0_bin_last,

  output logic         wave1_valid,
  input  logic         wave1_ready,
  output logic [211:0] wave1_data,
  output logic [9:0]   wave1_bin,
  output logic         wave1_last,
  output logic         wave1_bin_last,

  output logic         wave2_valid,
  input  logic         wave2_ready,
  output logic [211:0] wave2_data,
  output logic [9:0]   wave2_bin,
  output logic         wave2_last,
  output logic         wave2_bin_last,

  output logic         wave3_valid,
  input  logic         wave3_ready,
  output logic [211:0] wave3_data,
  output logic [9:0]   wave3_bin,
  output logic         wave3_last,
  output logic         wave3_bin_last,

  input  logic [256:0] wb_west_in,
  input  logic [256:0] wb_east_in,
  output logic [256:0] wb_west_out,
  output logic [256:0] wb_east_out
);

  // BODY

endmodule
