// Reset check case, a top with one valid left unreset

module fsr_top (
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

  // Registered outputs, all reset but wave2_valid
  logic [3:0]   wave_valid_q;
  logic         bvalid_q;
  logic         rvalid_q;
  logic [256:0] wb_west_q;
  logic [256:0] wb_east_q;
  logic [256:0] wb_west_out_q;
  logic [256:0] wb_east_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
      wave_valid_q[0] <= 1'b0;
      wave_valid_q[1] <= 1'b0;
      wave_valid_q[3] <= 1'b0;
    end else begin
      rast_ready <= 1'b1;
      wave_valid_q[0] <= ~wave_valid_q[0];
      wave_valid_q[1] <= ~wave_valid_q[1];
      wave_valid_q[3] <= ~wave_valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    wave_valid_q[2] <= ~wave_valid_q[2];
  end

  always_ff @(posedge clk) begin
    if (!s_axi_aresetn) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= s_axi_awvalid | (bvalid_q & ~s_axi_bready);
      rvalid_q <= s_axi_arvalid | (rvalid_q & ~s_axi_rready);
    end
  end

  always_ff @(posedge clk) begin
    wb_west_q <= wb_west_in;
    wb_east_q <= wb_east_in;
    wb_west_out_q <= wb_west_q;
    wb_east_out_q <= wb_east_q;
  end

  assign s_axi_awready = s_axi_aresetn;
  assign s_axi_wready = s_axi_aresetn;
  assign s_axi_arready = s_axi_aresetn;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = 32'h0;
  assign scan_out = 40'h0;
  assign wave0_valid = wave_valid_q[0];
  assign wave1_valid = wave_valid_q[1];
  assign wave2_valid = wave_valid_q[2];
  assign wave3_valid = wave_valid_q[3];
  assign wave0_last = 1'b0;
  assign wave1_last = 1'b0;
  assign wave2_last = 1'b0;
  assign wave3_last = 1'b0;
  assign wave0_bin_last = 1'b0;
  assign wave1_bin_last = 1'b0;
  assign wave2_bin_last = 1'b0;
  assign wave3_bin_last = 1'b0;
  assign wave0_data = '0;
  assign wave1_data = '0;
  assign wave2_data = '0;
  assign wave3_data = '0;
  assign wave0_bin = '0;
  assign wave1_bin = '0;
  assign wave2_bin = '0;
  assign wave3_bin = '0;
  assign wb_west_out = wb_west_out_q;
  assign wb_east_out = wb_east_out_q;

endmodule
