// Top-level bench harness

  reg          clk = 1'b0;
  reg          rst_n;
  reg          axi_clk_en;
  reg          s_axi_aresetn;
  reg  [39:0]  scan_in;
  wire [39:0]  scan_out;

  reg          rast_valid;
  wire         rast_ready;
  reg  [3:0]   rast_lane_valid;
  reg  [3:0]   rast_last;
  reg  [287:0] rast_quad;

  reg          s_axi_awvalid;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr;
  reg  [2:0]   s_axi_awprot;
  reg          s_axi_wvalid;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  wire         s_axi_bvalid;
  reg          s_axi_bready;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr;
  reg  [2:0]   s_axi_arprot;
  wire         s_axi_rvalid;
  reg          s_axi_rready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

  wire [3:0]   wave_valid;
  reg  [3:0]   wave_ready;
  wire [3:0]   wave_last;
  wire [3:0]   wave_bin_last;
  wire [211:0] wave_data [0:3];
  wire [9:0]   wave_bin [0:3];

  reg  [256:0] wb_west_in;
  reg  [256:0] wb_east_in;
  wire [256:0] wb_west_out;
  wire [256:0] wb_east_out;

  fsr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk_en      (axi_clk_en),
    .s_axi_aresetn   (s_axi_aresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rast_valid      (rast_valid),
    .rast_ready      (rast_ready),
    .rast_lane_valid (rast_lane_valid),
    .rast_last       (rast_last),
    .rast_quad       (rast_quad),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .wave0_valid     (wave_valid[0]),
    .wave0_ready     (wave_ready[0]),
    .wave0_data      (wave_data[0]),
    .wave0_bin       (wave_bin[0]),
    .wave0_last      (wave_last[0]),
    .wave0_bin_last  (wave_bin_last[0]),
    .wave1_valid     (wave_valid[1]),
    .wave1_ready     (wave_ready[1]),
    .wave1_data      (wave_data[1]),
    .wave1_bin       (wave_bin[1]),
    .wave1_last      (wave_last[1]),
    .wave1_bin_last  (wave_bin_last[1]),
    .wave2_valid     (wave_valid[2]),
    .wave2_ready     (wave_ready[2]),
    .wave2_data      (wave_data[2]),
    .wave2_bin       (wave_bin[2]),
    .wave2_last      (wave_last[2]),
    .wave2_bin_last  (wave_bin_last[2]),
    .wave3_valid     (wave_valid[3]),
    .wave3_ready     (wave_ready[3]),
    .wave3_data      (wave_data[3]),
    .wave3_bin       (wave_bin[3]),
    .wave3_last      (wave_last[3]),
    .wave3_bin_last  (wave_bin_last[3]),
    .wb_west_in      (wb_west_in),
    .wb_east_in      (wb_east_in),
    .wb_west_out     (wb_west_out),
    .wb_east_out     (wb_east_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Open the AXI clock gate in every other cycle
  always @(posedge clk) begin
    axi_clk_en <= #0.1 ~axi_clk_en;
  end
