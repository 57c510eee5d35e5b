// Reset unknown-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD = 1.111;
  localparam integer SETTLE = 12;
  localparam integer HOLD = 16;
  localparam integer TRAFFIC = 60;

  `include "fsr_top_bench.svh"

  // Start with the requests idle
  initial begin
    rst_n = 1'b1;
    axi_clk_en = 1'b0;
    s_axi_aresetn = 1'b1;
    rast_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    wave_ready = 4'b0000;
  end

  integer cycle = 0;
  integer checking = 0;
  integer findings = 0;
  integer seed = 1;
  integer wb_west_known = 0;
  integer wb_east_known = 0;

  reg [8*24-1:0] signal_name [0:14];
  integer signal_findings [0:14];
  integer signal;

  initial begin
    for (signal = 0; signal < 15; signal = signal + 1) begin
      signal_findings[signal] = 0;
    end
  end

  task automatic check_bits(input integer id, input [8*24-1:0] name, input [63:0] value, input integer width);
    integer i;
    begin
      signal_name[id] = name;
      for (i = 0; i < width; i = i + 1) begin
        if (value[i] === 1'bx || value[i] === 1'bz) begin
          findings = findings + 1;
          signal_findings[id] = signal_findings[id] + 1;
          if (signal_findings[id] == 1) begin
            $display("reset_xcheck: FAIL cycle %0d: %0s bit %0d is unknown", cycle, name, i);
          end
        end
      end
    end
  endtask

  // Check the control outputs in the middle of every cycle
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (wb_west_in[256] === 1'b0 || wb_west_in[256] === 1'b1) begin
      wb_west_known = wb_west_known + 1;
    end else begin
      wb_west_known = 0;
    end
    if (wb_east_in[256] === 1'b0 || wb_east_in[256] === 1'b1) begin
      wb_east_known = wb_east_known + 1;
    end else begin
      wb_east_known = 0;
    end
    if (checking) begin
      check_bits(0, "rast_ready", rast_ready, 1);
      check_bits(1, "s_axi_awready", s_axi_awready, 1);
      check_bits(2, "s_axi_wready", s_axi_wready, 1);
      check_bits(3, "s_axi_arready", s_axi_arready, 1);
      check_bits(4, "s_axi_bvalid", s_axi_bvalid, 1);
      check_bits(5, "s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1) begin
        check_bits(6, "s_axi_bresp", s_axi_bresp, 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_bits(7, "s_axi_rresp", s_axi_rresp, 2);
      end
      check_bits(8, "wave_valid", wave_valid, 4);
      check_bits(9, "wave_last", wave_last, 4);
      check_bits(10, "wave_bin_last", wave_bin_last, 4);
      check_bits(11, "scan_out[31:0]", scan_out[31:0], 32);
      check_bits(12, "scan_out[39:32]", scan_out[39:32], 8);
    end
    // The bus passes a register in each of the two slices of a column.
    if (wb_west_known > 2) begin
      check_bits(13, "wb_west_out[256]", wb_west_out[256], 1);
    end
    if (wb_east_known > 2) begin
      check_bits(14, "wb_east_out[256]", wb_east_out[256], 1);
    end
  end

  // Sample the handshakes at each edge
  reg rast_taken = 1'b0;
  reg axi_edge = 1'b0;
  reg aw_taken = 1'b0;
  reg w_taken = 1'b0;
  reg ar_taken = 1'b0;

  integer rast_beats = 0;
  integer wave_beats = 0;
  integer responses = 0;

  always @(posedge clk) begin
    rast_taken <= rast_valid & (rast_ready === 1'b1);
    if (rast_valid && rast_ready === 1'b1) begin
      rast_beats <= rast_beats + 1;
    end
    if ((wave_valid & wave_ready) !== 4'b0000 && (wave_valid & wave_ready) !== 4'bxxxx) begin
      wave_beats <= wave_beats + 1;
    end
    if (axi_clk_en && ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready))) begin
      responses <= responses + 1;
    end
    axi_edge <= axi_clk_en;
    aw_taken <= axi_clk_en & s_axi_awvalid & (s_axi_awready === 1'b1);
    w_taken <= axi_clk_en & s_axi_wvalid & (s_axi_wready === 1'b1);
    ar_taken <= axi_clk_en & s_axi_arvalid & (s_axi_arready === 1'b1);
  end

  // Drive a random rasterizer beat
  // Payload bits are unknown wherever they carry nothing, so that none of
  // them can reach a control output unseen.
  task automatic rasterizer_step;
    integer lane;
    begin
      if (rast_taken) begin
        rast_valid = 1'b0;
      end
      if (!rast_valid && ($random(seed) & 1)) begin
        rast_valid = 1'b1;
        rast_lane_valid = $random(seed);
        rast_last = $random(seed) & $random(seed) & $random(seed);
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (rast_lane_valid[lane]) begin
            rast_quad[72 * lane +: 32] = $random(seed);
            rast_quad[72 * lane + 32 +: 32] = $random(seed);
            rast_quad[72 * lane + 64 +: 8] = $random(seed) & 8'h08;
          end else begin
            rast_quad[72 * lane +: 72] = {72{1'bx}};
          end
        end
      end
      if (!rast_valid) begin
        rast_lane_valid = 4'bxxxx;
        rast_last = 4'bxxxx;
        rast_quad = {288{1'bx}};
      end
      wave_ready = $random(seed);
    end
  endtask

  // Drive random AXI4-Lite requests on the AXI clock's edges
  task automatic axi_step;
    reg [3:0] choice;
    begin
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
      end
      choice = $random(seed);
      if (!s_axi_awvalid && !s_axi_wvalid && choice[0]) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = choice[1] ? 12'h004 : 12'h00C;
        s_axi_awprot = 3'b000;
        s_axi_wdata = $random(seed);
        s_axi_wstrb = 4'b1111;
      end
      if (!s_axi_arvalid && choice[2]) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = choice[3] ? 12'h100 : 12'h7F0;
        s_axi_arprot = 3'b000;
      end
      if (!s_axi_awvalid) begin
        s_axi_awaddr = 12'hxxx;
        s_axi_awprot = 3'bxxx;
      end
      if (!s_axi_wvalid) begin
        s_axi_wdata = 32'hxxxxxxxx;
        s_axi_wstrb = 4'bxxxx;
      end
      if (!s_axi_arvalid) begin
        s_axi_araddr = 12'hxxx;
        s_axi_arprot = 3'bxxx;
      end
      s_axi_bready = $random(seed);
      s_axi_rready = $random(seed);
    end
  endtask

  // Drive the writeback bus with unknown data behind a known valid bit
  task automatic writeback_step;
    reg [1:0] valid;
    begin
      valid = $random(seed);
      wb_west_in = {valid[0], {256{valid[0] ? 1'b1 : 1'bx}}};
      wb_east_in = {valid[1], {256{valid[1] ? 1'b0 : 1'bx}}};
    end
  endtask

  task automatic run_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge clk);
        #0.2;
        rasterizer_step;
        if (axi_edge) begin
          axi_step;
        end
        writeback_step;
      end
    end
  endtask

  task automatic pulse_reset(input core, input axi);
    begin
      @(posedge clk);
      #0.3;
      if (core) rst_n = 1'b0;
      if (axi) s_axi_aresetn = 1'b0;
      run_cycles(HOLD);
      #0.3;
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
      run_cycles(TRAFFIC);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("reset_xcheck: seed %0d", seed);
    end
    scan_in = {40{1'bx}};
    rast_lane_valid = 4'bxxxx;
    rast_last = 4'bxxxx;
    rast_quad = {288{1'bx}};
    wb_west_in = {257{1'bx}};
    wb_east_in = {257{1'bx}};

    // Power up with both resets asserted
    $display("reset_xcheck: power-up, both resets asserted");
    #0.3;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    run_cycles(SETTLE);
    checking = 1;
    run_cycles(HOLD - SETTLE);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    run_cycles(TRAFFIC);
    $display("reset_xcheck: %0d findings after power-up", findings);

    // Reset each domain alone in mid-traffic, then both
    $display("reset_xcheck: rst_n alone in mid-traffic");
    pulse_reset(1'b1, 1'b0);
    $display("reset_xcheck: %0d findings after rst_n alone", findings);
    $display("reset_xcheck: s_axi_aresetn alone in mid-traffic");
    pulse_reset(1'b0, 1'b1);
    $display("reset_xcheck: %0d findings after s_axi_aresetn alone", findings);
    $display("reset_xcheck: both resets in mid-traffic");
    pulse_reset(1'b1, 1'b1);
    $display("reset_xcheck: %0d findings after both", findings);

    if (^scan_out === 1'bx) begin
      $display("reset_xcheck: scan_out[39:0] at the end %b", scan_out);
    end
    for (signal = 0; signal < 15; signal = signal + 1) begin
      if (signal_findings[signal] > 0) begin
        $display("reset_xcheck: %0s unknown in %0d bit samples", signal_name[signal], signal_findings[signal]);
      end
    end
    $display("reset_xcheck: %0d rasterizer beats, %0d wave beats, %0d AXI responses", rast_beats, wave_beats, responses);
    if (rast_beats == 0 || wave_beats == 0 || responses == 0) begin
      $display("reset_xcheck: FAIL no traffic at one of the ports");
    end else if (findings == 0) begin
      $display("reset_xcheck: PASS %0d cycles, no unknown control output", cycle);
    end else begin
      $display("reset_xcheck: FAIL %0d unknown control output samples", findings);
    end
    $finish;
  end

endmodule
