// Fragment sorter top

module fsr_top #(
  parameter int QUAD_FIFO_DEPTH = 5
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

  logic                  axi_clk;
  logic                  slice_reset_n;
  logic                  core_reset_n;
  logic                  axi_reset_n;

  logic [3:0]            fifo_push;
  logic [3:0][72:0]      fifo_push_entry;
  logic [3:0]            fifo_full;
  logic [3:0]            fifo_almost_full;
  logic [3:0]            fifo_not_empty;
  logic [3:0]            fifo_full_seen;

  logic [3:0]            quad_valid;
  logic [3:0]            quad_ready;
  logic [3:0][71:0]      quad_data;
  logic [3:0]            quad_last;

  logic [3:0]            event_quad;
  logic [3:0][2:0]       event_fragments;
  logic [3:0]            event_wave;
  logic [3:0]            event_bin;
  logic [3:0]            event_bin_full;
  logic [3:0][5:0][31:0] counters;
  logic [3:0]            counter_clear;
  logic [2:0]            wave_beats;

  logic                  write_enable;
  logic [9:0]            write_address;
  logic [31:0]           write_data;
  logic [3:0]            write_strobe;
  logic                  write_error;
  logic [9:0]            read_address;
  logic [31:0]           read_data;
  logic                  read_error;

  logic [3:0]            wave_valid;
  logic [3:0]            wave_ready;
  logic [3:0][211:0]     wave_data;
  logic [3:0][9:0]       wave_bin;
  logic [3:0]            wave_last;
  logic [3:0]            wave_bin_last;

  logic [256:0]          wb_west_middle;
  logic [256:0]          wb_east_middle;

  // AXI clock gate
  fsr_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Resets
  fsr_reset_control u_reset_control (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .slice_reset_n (slice_reset_n),
    .core_reset_n  (core_reset_n),
    .axi_reset_n   (axi_reset_n)
  );

  // Rasterizer beat and lane split
  fsr_splitter u_splitter (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .rast_valid       (rast_valid),
    .rast_ready       (rast_ready),
    .rast_lane_valid  (rast_lane_valid),
    .rast_last        (rast_last),
    .rast_quad        (rast_quad),
    .fifo_full        (fifo_full),
    .fifo_almost_full (fifo_almost_full),
    .push             (fifo_push),
    .push_entry       (fifo_push_entry)
  );

  // Quad FIFOs and counters, one per slice
  for (genvar n = 0; n < 4; n++) begin : g_slice_port
    fsr_quad_fifo #(
      .DEPTH (QUAD_FIFO_DEPTH)
    ) u_quad_fifo (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .push        (fifo_push[n]),
      .push_entry  (fifo_push_entry[n]),
      .full        (fifo_full[n]),
      .almost_full (fifo_almost_full[n]),
      .not_empty   (fifo_not_empty[n]),
      .quad_valid  (quad_valid[n]),
      .quad_ready  (quad_ready[n]),
      .quad_data   (quad_data[n]),
      .quad_last   (quad_last[n])
    );

    fsr_counters u_counters (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .clear           (counter_clear[n]),
      .event_quad      (event_quad[n]),
      .event_fragments (event_fragments[n]),
      .event_wave      (event_wave[n]),
      .event_bin       (event_bin[n]),
      .event_bin_full  (event_bin_full[n]),
      .stall           (quad_valid[n] & ~quad_ready[n]),
      .fifo_full       (fifo_full[n]),
      .count           (counters[n]),
      .full_seen       (fifo_full_seen[n])
    );
  end

  // AXI4-Lite slave and registers
  fsr_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .reset_n       (axi_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  fsr_axi_registers u_axi_registers (
    .clk            (axi_clk),
    .reset_n        (axi_reset_n),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error),
    .fifo_not_empty (fifo_not_empty),
    .fifo_full      (fifo_full),
    .fifo_full_seen (fifo_full_seen),
    .counters       (counters),
    .wave_beats     (wave_beats),
    .counter_clear  (counter_clear)
  );

  // Slices
  // Slice n takes scan chains 8n+7 to 8n and drives wave port n. The
  // writeback bus runs north to south through each column.
  fsr_slice u_slice_nw (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .quad_valid      (quad_valid[0]),
    .quad_ready      (quad_ready[0]),
    .quad_data       (quad_data[0]),
    .quad_last       (quad_last[0]),
    .cfg_wave_beats  (wave_beats),
    .event_quad      (event_quad[0]),
    .event_fragments (event_fragments[0]),
    .event_wave      (event_wave[0]),
    .event_bin       (event_bin[0]),
    .event_bin_full  (event_bin_full[0]),
    .wave_valid      (wave_valid[0]),
    .wave_ready      (wave_ready[0]),
    .wave_data       (wave_data[0]),
    .wave_bin        (wave_bin[0]),
    .wave_last       (wave_last[0]),
    .wave_bin_last   (wave_bin_last[0]),
    .wb_in           (wb_west_in),
    .wb_out          (wb_west_middle)
  );

  fsr_slice u_slice_ne (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .quad_valid      (quad_valid[1]),
    .quad_ready      (quad_ready[1]),
    .quad_data       (quad_data[1]),
    .quad_last       (quad_last[1]),
    .cfg_wave_beats  (wave_beats),
    .event_quad      (event_quad[1]),
    .event_fragments (event_fragments[1]),
    .event_wave      (event_wave[1]),
    .event_bin       (event_bin[1]),
    .event_bin_full  (event_bin_full[1]),
    .wave_valid      (wave_valid[1]),
    .wave_ready      (wave_ready[1]),
    .wave_data       (wave_data[1]),
    .wave_bin        (wave_bin[1]),
    .wave_last       (wave_last[1]),
    .wave_bin_last   (wave_bin_last[1]),
    .wb_in           (wb_east_in),
    .wb_out          (wb_east_middle)
  );

  fsr_slice u_slice_sw (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .quad_valid      (quad_valid[2]),
    .quad_ready      (quad_ready[2]),
    .quad_data       (quad_data[2]),
    .quad_last       (quad_last[2]),
    .cfg_wave_beats  (wave_beats),
    .event_quad      (event_quad[2]),
    .event_fragments (event_fragments[2]),
    .event_wave      (event_wave[2]),
    .event_bin       (event_bin[2]),
    .event_bin_full  (event_bin_full[2]),
    .wave_valid      (wave_valid[2]),
    .wave_ready      (wave_ready[2]),
    .wave_data       (wave_data[2]),
    .wave_bin        (wave_bin[2]),
    .wave_last       (wave_last[2]),
    .wave_bin_last   (wave_bin_last[2]),
    .wb_in           (wb_west_middle),
    .wb_out          (wb_west_out)
  );

  fsr_slice u_slice_se (
    .clk             (clk),
    .rst_n           (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .quad_valid      (quad_valid[3]),
    .quad_ready      (quad_ready[3]),
    .quad_data       (quad_data[3]),
    .quad_last       (quad_last[3]),
    .cfg_wave_beats  (wave_beats),
    .event_quad      (event_quad[3]),
    .event_fragments (event_fragments[3]),
    .event_wave      (event_wave[3]),
    .event_bin       (event_bin[3]),
    .event_bin_full  (event_bin_full[3]),
    .wave_valid      (wave_valid[3]),
    .wave_ready      (wave_ready[3]),
    .wave_data       (wave_data[3]),
    .wave_bin        (wave_bin[3]),
    .wave_last       (wave_last[3]),
    .wave_bin_last   (wave_bin_last[3]),
    .wb_in           (wb_east_middle),
    .wb_out          (wb_east_out)
  );

  // Wave ports
  assign wave_ready = {wave3_ready, wave2_ready, wave1_ready, wave0_ready};

  assign wave0_valid = wave_valid[0];
  assign wave0_data = wave_data[0];
  assign wave0_bin = wave_bin[0];
  assign wave0_last = wave_last[0];
  assign wave0_bin_last = wave_bin_last[0];

  assign wave1_valid = wave_valid[1];
  assign wave1_data = wave_data[1];
  assign wave1_bin = wave_bin[1];
  assign wave1_last = wave_last[1];
  assign wave1_bin_last = wave_bin_last[1];

  assign wave2_valid = wave_valid[2];
  assign wave2_data = wave_data[2];
  assign wave2_bin = wave_bin[2];
  assign wave2_last = wave_last[2];
  assign wave2_bin_last = wave_bin_last[2];

  assign wave3_valid = wave_valid[3];
  assign wave3_data = wave_data[3];
  assign wave3_bin = wave_bin[3];
  assign wave3_last = wave_last[3];
  assign wave3_bin_last = wave_bin_last[3];

  // Top chains
  // The top's own chains are stitched after synthesis.
  assign scan_out[39:32] = 8'h00;

endmodule
