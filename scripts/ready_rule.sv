// Rasterizer ready rule testbench

`timescale 1ns/1ps

module ready_rule_tb;

  localparam real PERIOD = 1.111;
  localparam integer DEPTH = 5;
  localparam integer CYCLE_LIMIT = 12000;
  localparam integer FAIL_LIMIT = 5;
  localparam integer CASE_MINIMUM = 4;
  localparam integer OFFER_LIMIT = 2000;

  `include "fsr_top_bench.svh"

  // Start with the requests idle and every shader ready
  initial begin
    rst_n = 1'b1;
    axi_clk_en = 1'b0;
    s_axi_aresetn = 1'b1;
    scan_in = 40'd0;
    rast_valid = 1'b0;
    rast_lane_valid = 4'd0;
    rast_last = 4'd0;
    rast_quad = 288'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awprot = 3'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arprot = 3'd0;
    s_axi_rready = 1'b1;
    wave_ready = 4'b1111;
    wb_west_in = 257'd0;
    wb_east_in = 257'd0;
  end

  // Probe the quad port of each slice
  // Yosys flattens the top before Icarus sees it, so every slice port is a
  // net of fsr_top under an escaped name.
  wire [3:0]  probe_valid;
  wire [3:0]  probe_ready;
  wire [3:0]  probe_last;
  wire [71:0] probe_data [0:3];

  assign probe_valid[0] = dut.\u_slice_nw.quad_valid ;
  assign probe_ready[0] = dut.\u_slice_nw.quad_ready ;
  assign probe_last[0]  = dut.\u_slice_nw.quad_last ;
  assign probe_data[0]  = dut.\u_slice_nw.quad_data ;
  assign probe_valid[1] = dut.\u_slice_ne.quad_valid ;
  assign probe_ready[1] = dut.\u_slice_ne.quad_ready ;
  assign probe_last[1]  = dut.\u_slice_ne.quad_last ;
  assign probe_data[1]  = dut.\u_slice_ne.quad_data ;
  assign probe_valid[2] = dut.\u_slice_sw.quad_valid ;
  assign probe_ready[2] = dut.\u_slice_sw.quad_ready ;
  assign probe_last[2]  = dut.\u_slice_sw.quad_last ;
  assign probe_data[2]  = dut.\u_slice_sw.quad_data ;
  assign probe_valid[3] = dut.\u_slice_se.quad_valid ;
  assign probe_ready[3] = dut.\u_slice_se.quad_ready ;
  assign probe_last[3]  = dut.\u_slice_se.quad_last ;
  assign probe_data[3]  = dut.\u_slice_se.quad_data ;

  // Front end model
  reg         waiting;
  reg [3:0]   wait_lanes;
  reg [72:0]  wait_entry [0:3];
  reg [1:0]   wait_owner [0:3];
  reg [3:0]   split_lanes;
  reg [72:0]  split_entry [0:3];
  reg [1:0]   split_owner [0:3];
  reg [72:0]  fifo_entry [0:4 * DEPTH - 1];
  integer     fifo_count [0:3];
  integer     fifo_before_pop [0:3];
  reg         blocked_same;
  reg         blocked_full;
  reg         predicted_ready = 1'b0;

  // Run state
  integer edge_count = 0;
  integer failures = 0;
  integer seed = 1;
  reg     model_on = 1'b0;
  reg     in_reset = 1'b0;
  reg     first_reset = 1'b1;
  integer reset_edge = -1;
  integer release_edge = -1;
  reg     transfer_seen = 1'b0;

  // Counters
  integer beats = 0;
  integer quads = 0;
  integer empty_beats = 0;
  integer pops_compared = 0;
  integer checked_cycles = 0;
  integer ready_low_cycles = 0;
  integer low_same = 0;
  integer low_full = 0;
  integer high_waiting = 0;
  integer idle_same = 0;
  integer idle_full = 0;
  integer empty_blocked = 0;
  integer resets_seen = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic show_state;
    begin
      $display("ready_rule:   waiting beat %0s, lanes %b, owners %0d %0d %0d %0d",
               waiting ? "present" : "none", wait_lanes,
               wait_owner[0], wait_owner[1], wait_owner[2], wait_owner[3]);
      $display("ready_rule:   splitter lanes %b, owners %0d %0d %0d %0d",
               split_lanes, split_owner[0], split_owner[1], split_owner[2], split_owner[3]);
      $display("ready_rule:   FIFO counts %0d %0d %0d %0d, before the last pops %0d %0d %0d %0d",
               fifo_count[0], fifo_count[1], fifo_count[2], fifo_count[3],
               fifo_before_pop[0], fifo_before_pop[1], fifo_before_pop[2], fifo_before_pop[3]);
      $display("ready_rule:   rast_ready %b, predicted %b, quad_valid %b, quad_ready %b",
               rast_ready, predicted_ready, probe_valid, probe_ready);
    end
  endtask

  task automatic report;
    begin
      $display("ready_rule: %0d cycles checked, %0d with rast_ready low, %0d beats, %0d quads",
               checked_cycles, ready_low_cycles, beats, quads);
      $display("ready_rule: low on a same-slice lane %0d, low on a full FIFO %0d, high with a beat waiting %0d",
               low_same, low_full, high_waiting);
      $display("ready_rule: high with no beat waiting, same-slice lane %0d, full FIFO %0d",
               idle_same, idle_full);
      $display("ready_rule: empty beats %0d, empty beat waiting behind a held lane %0d, pops compared %0d, core resets %0d",
               empty_beats, empty_blocked, pops_compared, resets_seen);
    end
  endtask

  task automatic require_case(input integer count, input [8*56-1:0] name);
    begin
      if (count < CASE_MINIMUM) begin
        $display("ready_rule: FAIL case not reached often enough (%0d < %0d): %0s", count, CASE_MINIMUM, name);
        failures = failures + 1;
      end
    end
  endtask

  task automatic finish_run;
    begin
      report;
      require_case(low_same, "ready low on a same-slice lane");
      require_case(low_full, "ready low on a full FIFO");
      require_case(high_waiting, "ready high with a beat waiting");
      require_case(idle_same, "ready high, no beat waiting, same-slice lane");
      require_case(idle_full, "ready high, no beat waiting, full FIFO");
      require_case(empty_beats, "empty beat transferred");
      require_case(empty_blocked, "empty beat waiting behind a held lane");
      require_case(pops_compared, "pops compared");
      if (failures == 0) begin
        $display("ready_rule: PASS %0d cycles", edge_count);
      end else begin
        $display("ready_rule: FAIL %0d failures", failures);
      end
      $finish;
    end
  endtask

  task automatic note_failure;
    begin
      show_state;
      failures = failures + 1;
      if (failures >= FAIL_LIMIT) begin
        $display("ready_rule: stopping after %0d failures", failures);
        finish_run;
      end
    end
  endtask

  task automatic clear_model;
    integer i;
    begin
      waiting = 1'b0;
      wait_lanes = 4'd0;
      split_lanes = 4'd0;
      for (i = 0; i < 4; i = i + 1) begin
        wait_owner[i] = 2'd0;
        split_owner[i] = 2'd0;
        fifo_count[i] = 0;
        fifo_before_pop[i] = 0;
      end
      predicted_ready = 1'b1;
    end
  endtask

  // Compare the cycle after edge edge_count
  task automatic check_cycle;
    integer slice;
    integer low_from;
    begin
      if (model_on) begin
        checked_cycles = checked_cycles + 1;
        if (rast_ready === 1'b0) begin
          ready_low_cycles = ready_low_cycles + 1;
        end
        if (rast_ready !== predicted_ready) begin
          $display("ready_rule: FAIL cycle %0d rast_ready is %b, the rule gives %b", edge_count, rast_ready, predicted_ready);
          note_failure;
        end
        for (slice = 0; slice < 4; slice = slice + 1) begin
          if (probe_valid[slice] !== (fifo_count[slice] != 0)) begin
            $display("ready_rule: FAIL cycle %0d slice %0d quad_valid is %b with %0d quads in the model FIFO",
                     edge_count, slice, probe_valid[slice], fifo_count[slice]);
            note_failure;
          end
        end
      end else if (in_reset) begin
        // The first reset leaves rast_ready unknown up to edge R+2.
        low_from = reset_edge + (first_reset ? 2 : 1);
        if (edge_count >= low_from && rast_ready !== 1'b0) begin
          $display("ready_rule: FAIL cycle %0d rast_ready is %b in core reset (R at edge %0d, D at edge %0d)",
                   edge_count, rast_ready, reset_edge, release_edge);
          note_failure;
        end
      end
    end
  endtask

  // Apply the clk edge that ends this cycle
  task automatic model_edge;
    integer slice;
    integer lane;
    integer other;
    integer chosen;
    integer i;
    reg [3:0] pop;
    reg [3:0] write;
    reg [72:0] written [0:3];
    begin
      // Take the pops
      for (slice = 0; slice < 4; slice = slice + 1) begin
        pop[slice] = 1'b0;
        if ((probe_valid[slice] & probe_ready[slice]) === 1'bx) begin
          $display("ready_rule: FAIL cycle %0d slice %0d quad handshake is unknown", edge_count, slice);
          note_failure;
        end else if (probe_valid[slice] & probe_ready[slice]) begin
          pop[slice] = 1'b1;
          if (fifo_count[slice] == 0) begin
            $display("ready_rule: FAIL cycle %0d slice %0d takes a quad while the model FIFO is empty", edge_count, slice);
            note_failure;
            pop[slice] = 1'b0;
          end else begin
            pops_compared = pops_compared + 1;
            if ({probe_last[slice], probe_data[slice]} !== fifo_entry[DEPTH * slice]) begin
              $display("ready_rule: FAIL cycle %0d slice %0d takes %h, the model FIFO head is %h",
                       edge_count, slice, {probe_last[slice], probe_data[slice]}, fifo_entry[DEPTH * slice]);
              note_failure;
            end
          end
        end
      end

      // Write the oldest lane of each slice
      for (slice = 0; slice < 4; slice = slice + 1) begin
        write[slice] = 1'b0;
        written[slice] = 73'd0;
        chosen = -1;
        if (fifo_count[slice] < DEPTH) begin
          for (lane = 3; lane >= 0; lane = lane - 1) begin
            if (split_lanes[lane] && split_owner[lane] == slice) begin
              chosen = lane;
            end
          end
        end
        if (chosen >= 0) begin
          write[slice] = 1'b1;
          written[slice] = split_entry[chosen];
          split_lanes[chosen] = 1'b0;
        end
      end

      // Update the FIFOs
      for (slice = 0; slice < 4; slice = slice + 1) begin
        fifo_before_pop[slice] = fifo_count[slice] + write[slice];
        if (pop[slice]) begin
          for (i = 0; i < DEPTH - 1; i = i + 1) begin
            fifo_entry[DEPTH * slice + i] = fifo_entry[DEPTH * slice + i + 1];
          end
          fifo_count[slice] = fifo_count[slice] - 1;
        end
        if (write[slice]) begin
          fifo_entry[DEPTH * slice + fifo_count[slice]] = written[slice];
          fifo_count[slice] = fifo_count[slice] + 1;
        end
      end

      // Move the waiting beat up
      // An empty beat leaves after its one cycle of waiting, even while the
      // splitter still holds lanes.
      if (waiting) begin
        if (wait_lanes == 4'd0) begin
          waiting = 1'b0;
        end else if (split_lanes == 4'd0) begin
          split_lanes = wait_lanes;
          for (lane = 0; lane < 4; lane = lane + 1) begin
            split_entry[lane] = wait_entry[lane];
            split_owner[lane] = wait_owner[lane];
          end
          waiting = 1'b0;
          wait_lanes = 4'd0;
        end
      end

      // Take a new beat
      if (rast_valid === 1'b1 && rast_ready === 1'b1) begin
        beats = beats + 1;
        if (^rast_lane_valid === 1'bx) begin
          $display("ready_rule: FAIL cycle %0d beat taken with unknown rast_lane_valid", edge_count);
          note_failure;
        end
        if (rast_lane_valid == 4'd0) begin
          empty_beats = empty_beats + 1;
        end
        if (waiting) begin
          $display("ready_rule: FAIL cycle %0d a beat is taken while two beats are held", edge_count);
          note_failure;
        end
        waiting = 1'b1;
        wait_lanes = rast_lane_valid;
        for (lane = 0; lane < 4; lane = lane + 1) begin
          wait_entry[lane] = {rast_last[lane], rast_quad[72 * lane +: 72]};
          wait_owner[lane] = {rast_quad[72 * lane + 67], rast_quad[72 * lane + 62]};
          if (rast_lane_valid[lane]) begin
            quads = quads + 1;
          end
        end
      end

      // Predict rast_ready for the next cycle
      blocked_same = 1'b0;
      blocked_full = 1'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (split_lanes[lane]) begin
          for (other = 0; other < lane; other = other + 1) begin
            if (split_lanes[other] && split_owner[other] == split_owner[lane]) begin
              blocked_same = 1'b1;
            end
          end
          if (fifo_before_pop[split_owner[lane]] >= DEPTH) begin
            blocked_full = 1'b1;
          end
        end
      end
      predicted_ready = !(waiting && (blocked_same || blocked_full));

      // Count the cases reached
      if (waiting) begin
        if (blocked_same) begin
          low_same = low_same + 1;
        end
        if (blocked_full) begin
          low_full = low_full + 1;
        end
        if (!blocked_same && !blocked_full && split_lanes != 4'd0) begin
          high_waiting = high_waiting + 1;
        end
        if (wait_lanes == 4'd0 && !predicted_ready) begin
          empty_blocked = empty_blocked + 1;
        end
      end else begin
        if (blocked_same) begin
          idle_same = idle_same + 1;
        end
        if (blocked_full) begin
          idle_full = idle_full + 1;
        end
      end
    end
  endtask

  // Check each cycle and model the edge that ends it
  // Inputs change just after the rising edge, so the values seen here are
  // the ones that the next edge samples.
  integer next_edge;

  always @(negedge clk) begin
    check_cycle;
    next_edge = edge_count + 1;

    // Track the core reset
    if (!in_reset && rst_n === 1'b0) begin
      in_reset = 1'b1;
      model_on = 1'b0;
      reset_edge = next_edge;
      release_edge = -1;
      resets_seen = resets_seen + 1;
      $display("ready_rule: core reset sampled at edge %0d", reset_edge);
    end else if (in_reset && release_edge < 0 && rst_n === 1'b1) begin
      release_edge = next_edge;
    end

    transfer_seen = (rast_valid === 1'b1) && (rast_ready === 1'b1);
    if (model_on) begin
      model_edge;
    end

    // Start the model after the last edge in reset
    if (in_reset && release_edge >= 0 && next_edge == release_edge + 3) begin
      in_reset = 1'b0;
      first_reset = 1'b0;
      model_on = 1'b1;
      clear_model;
      $display("ready_rule: reset released at edge %0d, model starts empty after edge %0d", release_edge, next_edge);
    end
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * CYCLE_LIMIT);
    $display("ready_rule: FAIL cycle %0d time-out after %0d cycles", edge_count, CYCLE_LIMIT);
    failures = failures + 1;
    finish_run;
  end

  // Stimulus settings
  reg [3:0]   hold_low = 4'd0;
  reg         wave_random = 1'b0;
  integer     long_low_rate = 0;
  integer     stretch [0:3];
  reg [7:0]   bin_high [0:3];
  integer     bin_change_rate = 8;
  integer     last_rate = 8;

  initial begin
    stretch[0] = 0;
    stretch[1] = 0;
    stretch[2] = 0;
    stretch[3] = 0;
    bin_high[0] = 8'h00;
    bin_high[1] = 8'h11;
    bin_high[2] = 8'h22;
    bin_high[3] = 8'h33;
  end

  // Step to just after the next rising edge
  task automatic next_cycle;
    integer slice;
    reg [31:0] draw;
    begin
      @(posedge clk);
      #0.2;
      for (slice = 0; slice < 4; slice = slice + 1) begin
        if (hold_low[slice]) begin
          wave_ready[slice] = 1'b0;
        end else if (!wave_random) begin
          wave_ready[slice] = 1'b1;
        end else begin
          if (stretch[slice] == 0) begin
            draw = $random(seed);
            wave_ready[slice] = ~wave_ready[slice];
            if (wave_ready[slice]) begin
              stretch[slice] = 10 + draw[7:0] % 120;
            end else if (long_low_rate > 0 && draw[15:8] % long_low_rate == 0) begin
              stretch[slice] = 80 + draw[23:16];
            end else begin
              stretch[slice] = 1 + draw[23:16] % 24;
            end
          end
          stretch[slice] = stretch[slice] - 1;
        end
      end
    end
  endtask

  // Build a quad for an owner slice
  // Only bin_y[0] and bin_x[0] pick the owner. The rest of the bin moves now
  // and then so that passes close on a change of bin.
  function automatic [71:0] make_quad(input [1:0] owner);
    reg [31:0] draw;
    begin
      draw = $random(seed);
      if (bin_change_rate > 0 && draw[7:0] % bin_change_rate == 0) begin
        bin_high[owner] = $random(seed);
      end
      make_quad[71:68] = bin_high[owner][7:4];
      make_quad[67]    = owner[1];
      make_quad[66:63] = bin_high[owner][3:0];
      make_quad[62]    = owner[0];
      make_quad[61:32] = $random(seed);
      make_quad[31:0]  = $random(seed);
    end
  endfunction

  // Put a beat on the port without waiting
  task automatic put_beat(input [3:0] lanes, input [7:0] owners);
    integer lane;
    reg [31:0] draw;
    begin
      rast_valid = 1'b1;
      rast_lane_valid = lanes;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        draw = $random(seed);
        rast_last[lane] = (last_rate > 0 && draw[7:0] % last_rate == 0);
        if (lanes[lane]) begin
          rast_quad[72 * lane +: 72] = make_quad(owners[2 * lane +: 2]);
        end else begin
          rast_quad[72 * lane +: 72] = {$random(seed), $random(seed), $random(seed)};
        end
      end
    end
  endtask

  // Offer a beat and wait until it is taken
  task automatic send_beat(input [3:0] lanes, input [7:0] owners);
    integer waited;
    begin
      put_beat(lanes, owners);
      waited = 0;
      next_cycle;
      while (!transfer_seen) begin
        waited = waited + 1;
        if (waited > OFFER_LIMIT) begin
          $display("ready_rule: FAIL cycle %0d beat not taken within %0d cycles", edge_count, OFFER_LIMIT);
          note_failure;
          finish_run;
        end
        next_cycle;
      end
      rast_valid = 1'b0;
    end
  endtask

  task automatic idle(input integer count);
    integer i;
    begin
      rast_valid = 1'b0;
      for (i = 0; i < count; i = i + 1) begin
        next_cycle;
      end
    end
  endtask

  // Draw owners that collide on one hot slice
  function automatic [7:0] colliding_owners(input [1:0] hot, input integer hot_share);
    integer lane;
    reg [31:0] draw;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        draw = $random(seed);
        colliding_owners[2 * lane +: 2] = (draw[7:0] % 4 < hot_share) ? hot : draw[9:8];
      end
    end
  endfunction

  // Drive random beats for a number of cycles
  // A beat that is not taken may be withdrawn or replaced, since only
  // transferred beats count.
  task automatic random_traffic(input integer count, input integer offer_share, input integer hot_share);
    integer i;
    reg [31:0] draw;
    reg [3:0] lanes;
    begin
      for (i = 0; i < count; i = i + 1) begin
        draw = $random(seed);
        if (!rast_valid || transfer_seen || draw[3:0] == 0) begin
          if (draw[11:4] % 16 < offer_share) begin
            lanes = (draw[15:12] == 0) ? 4'd0 : $random(seed);
            put_beat(lanes, colliding_owners(draw[17:16], hot_share));
          end else begin
            rast_valid = 1'b0;
          end
        end
        next_cycle;
        if ((edge_count % 1000) == 0) begin
          $display("ready_rule: cycle %0d, %0d beats, %0d pops compared, %0d failures",
                   edge_count, beats, pops_compared, failures);
        end
      end
      rast_valid = 1'b0;
    end
  endtask

  // Check that a beat offered right after a reset goes at edge D+4
  task automatic first_beat;
    begin
      send_beat(4'b1111, 8'b00011011);
      if (edge_count != release_edge + 4) begin
        $display("ready_rule: FAIL cycle %0d first beat after reset taken at edge %0d, D is edge %0d",
                 edge_count, edge_count, release_edge);
        note_failure;
      end else begin
        $display("ready_rule: first beat after reset taken at edge %0d (D+4)", edge_count);
      end
    end
  endtask

  integer round;
  integer slice;
  integer low_before;
  integer phase_start;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("ready_rule: seed %0d", seed);
    end

    // Power up in reset
    $display("ready_rule: power-up, both resets asserted");
    next_cycle;
    next_cycle;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    put_beat(4'b1111, 8'b11100100);
    idle(1);
    put_beat(4'b1111, 8'b11100100);
    repeat (15) next_cycle;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (!model_on) begin
      next_cycle;
    end

    // Offer a beat in the first cycle after the reset
    first_beat;
    idle(8);

    // Send several lanes for one slice, then idle
    $display("ready_rule: several lanes for one slice");
    for (round = 0; round < 8; round = round + 1) begin
      send_beat(4'b1111, {4{round[1:0]}});
      send_beat(4'b1010, {2'd0, round[1:0] + 2'd1, 2'd0, round[1:0] + 2'd1});
      idle(6);
      send_beat(4'b0101, {2'd0, round[1:0], 2'd0, round[1:0]});
      idle(4);
    end

    // Send back-to-back beats that collide
    $display("ready_rule: back-to-back collisions");
    for (round = 0; round < 60; round = round + 1) begin
      send_beat($random(seed) | 4'b0001, colliding_owners(round[1:0], 3));
    end
    idle(10);

    // Send one quad per slice in every beat
    $display("ready_rule: one quad per slice in every beat");
    bin_change_rate = 0;
    last_rate = 0;
    phase_start = checked_cycles;
    low_before = ready_low_cycles;
    for (round = 0; round < 300; round = round + 1) begin
      case (round % 4)
        0: send_beat(4'b1111, 8'b11100100);
        1: send_beat(4'b1111, 8'b00011011);
        2: send_beat(4'b1111, 8'b01001110);
        default: send_beat(4'b1111, 8'b10110001);
      endcase
    end
    $display("ready_rule: 300 beats in %0d cycles, rast_ready low in %0d",
             checked_cycles - phase_start, ready_low_cycles - low_before);
    idle(20);
    bin_change_rate = 8;
    last_rate = 8;

    // Send empty beats around held lanes
    $display("ready_rule: empty beats");
    for (round = 0; round < 12; round = round + 1) begin
      send_beat(4'b0111, {2'd0, {3{round[1:0]}}});
      send_beat(4'b0000, 8'd0);
      send_beat(4'b0000, 8'd0);
      send_beat(4'b1001, {round[1:0], 4'd0, round[1:0]});
      idle(round % 3);
      send_beat(4'b0000, 8'd0);
      idle(5);
    end

    // Fill each FIFO behind a stopped slice
    $display("ready_rule: full FIFO behind a stopped slice");
    bin_change_rate = 2;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      hold_low = 4'd1 << slice;
      random_traffic(150, 10, 2);
      hold_low = 4'd0;
      random_traffic(120, 6, 1);
      idle(40);
    end
    bin_change_rate = 8;

    // Run random traffic
    $display("ready_rule: random traffic");
    wave_random = 1'b1;
    long_low_rate = 6;
    random_traffic(2500, 11, 2);

    // Reset the core in mid-traffic
    $display("ready_rule: core reset in mid-traffic");
    random_traffic(1, 16, 2);
    rst_n = 1'b0;
    random_traffic(4, 16, 2);
    rst_n = 1'b1;
    while (!model_on) begin
      random_traffic(1, 16, 2);
    end
    first_beat;
    random_traffic(1000, 11, 2);

    // Drain the FIFOs
    $display("ready_rule: draining");
    wave_random = 1'b0;
    idle(400);
    $display("ready_rule: FIFO counts after draining %0d %0d %0d %0d",
             fifo_count[0], fifo_count[1], fifo_count[2], fifo_count[3]);
    finish_run;
  end

endmodule
