diff --git a/rtl/fsr_axi_registers.sv b/rtl/fsr_axi_registers.sv
index c060509..decbfcf 100644
--- a/rtl/fsr_axi_registers.sv
+++ b/rtl/fsr_axi_registers.sv
@@ -15,6 +15,7 @@ module fsr_axi_registers (
 
   input  logic [3:0]            fifo_not_empty,
   input  logic [3:0]            fifo_full,
+  input  logic [3:0]            fifo_full_seen,
   input  logic [3:0][5:0][31:0] counters,
 
   output logic [2:0]            wave_beats,
@@ -28,7 +29,7 @@ module fsr_axi_registers (
   localparam logic [9:0] CLEAR_ADDRESS = 10'h003;
   localparam logic [4:0] COUNTER_BLOCK = 5'h02;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4653_5201;
+  localparam logic [31:0] IDENTIFICATION = 32'h4653_5202;
   localparam logic [2:0] WAVE_BEATS_DEFAULT = 3'd7;
 
   logic write_control;
@@ -77,7 +78,7 @@ module fsr_axi_registers (
       case (read_address)
         ID_ADDRESS: read_data = IDENTIFICATION;
         CONTROL_ADDRESS: read_data = {29'b0, wave_beats};
-        STATUS_ADDRESS: read_data = {24'b0, fifo_full, fifo_not_empty};
+        STATUS_ADDRESS: read_data = {20'b0, fifo_full_seen, fifo_full, fifo_not_empty};
         default: read_data = '0;
       endcase
     end
diff --git a/rtl/fsr_counters.sv b/rtl/fsr_counters.sv
index 9c0b771..f6820cc 100644
--- a/rtl/fsr_counters.sv
+++ b/rtl/fsr_counters.sv
@@ -11,8 +11,10 @@ module fsr_counters (
   input  logic            event_bin,
   input  logic            event_bin_full,
   input  logic            stall,
+  input  logic            fifo_full,
 
-  output logic [5:0][31:0] count
+  output logic [5:0][31:0] count,
+  output logic            full_seen
 );
 
   logic [5:0][31:0] increment;
@@ -37,4 +39,13 @@ module fsr_counters (
     end
   end
 
+  // Remember a full FIFO until the next clear
+  always_ff @(posedge clk) begin
+    if (!reset_n || clear) begin
+      full_seen <= 1'b0;
+    end else if (fifo_full) begin
+      full_seen <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/fsr_top.sv b/rtl/fsr_top.sv
index 8215955..966b1f8 100644
--- a/rtl/fsr_top.sv
+++ b/rtl/fsr_top.sv
@@ -82,6 +82,7 @@ module fsr_top #(
   logic [3:0]            fifo_full;
   logic [3:0]            fifo_almost_full;
   logic [3:0]            fifo_not_empty;
+  logic [3:0]            fifo_full_seen;
 
   logic [3:0]            quad_valid;
   logic [3:0]            quad_ready;
@@ -179,7 +180,9 @@ module fsr_top #(
       .event_bin       (event_bin[n]),
       .event_bin_full  (event_bin_full[n]),
       .stall           (quad_valid[n] & ~quad_ready[n]),
-      .count           (counters[n])
+      .fifo_full       (fifo_full[n]),
+      .count           (counters[n]),
+      .full_seen       (fifo_full_seen[n])
     );
   end
 
@@ -227,6 +230,7 @@ module fsr_top #(
     .read_error     (read_error),
     .fifo_not_empty (fifo_not_empty),
     .fifo_full      (fifo_full),
+    .fifo_full_seen (fifo_full_seen),
     .counters       (counters),
     .wave_beats     (wave_beats),
     .counter_clear  (counter_clear)
diff --git a/tb/fsr_ref_model.sv b/tb/fsr_ref_model.sv
index 33fef0c..203abaf 100644
--- a/tb/fsr_ref_model.sv
+++ b/tb/fsr_ref_model.sv
@@ -25,6 +25,7 @@ package fsr_ref_model;
     int            number;
     int            open_edge;
     int            first_beat_edge;
+    int            last_quad;
     int            beat_limit;
     int            beat_floor;
     int            quads;
@@ -38,6 +39,7 @@ package fsr_ref_model;
       this.open_edge = open_edge;
       this.reason = CLOSE_OPEN;
       this.first_beat_edge = -1;
+      this.last_quad = -1;
       this.beat_limit = -1;
       this.beat_floor = -1;
       this.quads = 0;
@@ -162,6 +164,7 @@ package fsr_ref_model;
 
     function void close(close_reason_t reason);
       open_pass.reason = reason;
+      open_pass.last_quad = quad_number - 1;
       closed.push_back(open_pass);
       count_passes++;
       if (reason == CLOSE_FULL)
@@ -231,4 +234,81 @@ package fsr_ref_model;
     endfunction
   endclass
 
+  // STATUS bits 11:8, the full history of the four quad FIFOs
+  // A FIFO's fill level is not visible at the ports, because the slice takes quads on its own timing. A bit is
+  // therefore known to be 1 only after a STATUS read has shown the FIFO full (bit 4+n) since the last clear, and
+  // known to be 0 while no quad count could have reached the FIFO depth. In between it may read either way.
+  class full_history;
+    localparam int NEVER = 32'h3fff_ffff;
+
+    int depth;
+    int zero_first[4];
+    int zero_last[4];
+    int seen_full[4];
+    int could_fill[4];
+
+    function new(int depth);
+      this.depth = depth;
+      for (int n = 0; n < 4; n++) begin
+        zero_first[n] = 0;
+        zero_last[n] = NEVER;
+        seen_full[n] = -1;
+        could_fill[n] = NEVER;
+      end
+    endfunction
+
+    // Apply a COUNTER_CLEAR that takes effect at edge W: the bit is 0 after edges W+1 and W+2
+    function void clear(int n, int write_edge);
+      if (zero_last[n] >= write_edge) begin
+        if (zero_last[n] < write_edge + 2)
+          zero_last[n] = write_edge + 2;
+      end else begin
+        zero_first[n] = write_edge + 1;
+        zero_last[n] = write_edge + 2;
+      end
+      could_fill[n] = NEVER;
+    endfunction
+
+    // Apply a core reset from edge R+2 until its last edge D+3
+    function void reset_begin(int first_edge);
+      for (int n = 0; n < 4; n++) begin
+        zero_first[n] = first_edge;
+        zero_last[n] = NEVER;
+        could_fill[n] = NEVER;
+      end
+    endfunction
+
+    function void reset_end(int last_edge);
+      for (int n = 0; n < 4; n++)
+        if (zero_last[n] == NEVER)
+          zero_last[n] = last_edge;
+    endfunction
+
+    // Record a read answered at edge T that showed FIFO n full at T
+    function void full_read(int n, int edge_number);
+      if (edge_number > seen_full[n])
+        seen_full[n] = edge_number;
+    endfunction
+
+    // Record an upper bound on the quads that FIFO n held in the cycle that ends at an edge
+    function void occupancy(int n, int edge_number, int bound);
+      if (bound >= depth && edge_number > zero_last[n] && could_fill[n] == NEVER)
+        could_fill[n] = edge_number;
+    endfunction
+
+    // Bit 8+n as it stands after an edge; known is 0 where either value meets the specification
+    function void expect_bit(int n, int state_edge, output bit known, output bit value);
+      known = 1;
+      value = 0;
+      if (state_edge < zero_first[n])
+        known = 0;
+      else if (state_edge <= zero_last[n])
+        value = 0;
+      else if (seen_full[n] > zero_last[n] && seen_full[n] <= state_edge)
+        value = 1;
+      else if (could_fill[n] <= state_edge)
+        known = 0;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/fsr_tb.sv b/tb/fsr_tb.sv
index 4f872ce..c187fe9 100644
--- a/tb/fsr_tb.sv
+++ b/tb/fsr_tb.sv
@@ -7,7 +7,8 @@ module fsr_tb;
   import fsr_ref_model::*;
   import fsr_tb_stimulus::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h4653_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4653_5202;
+  localparam int          QUAD_FIFO_DEPTH = 5;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam int          NEVER = 32'h3fff_ffff;
@@ -143,6 +144,7 @@ module fsr_tb;
   real         sample_ns = 0.278;
 
   slice_model  models[4];
+  full_history history;
 
   // Error report
   function automatic void fail(string message);
@@ -179,6 +181,8 @@ module fsr_tb;
   int          ready_percent[4] = '{default: '0};
   bit          ready_hold[4] = '{default: '0};
   int          wb_percent = '0;
+  int          rast_offer_edge = '0;
+  int          ready_low_until[4] = '{default: '0};
 
   // Scoreboard state
 
@@ -213,6 +217,10 @@ module fsr_tb;
   logic [9:0]  held_bin[4] = '{default: '0};
   logic [1:0]  held_flags[4] = '{default: '0};
 
+  int          quads_out[4] = '{default: '0};
+  int          first_beat_edge[4] = '{default: '0};
+  int          axi_parity = '0;
+
   longint      observed_fragments[4] = '{default: '0};
   longint      observed_waves[4] = '{default: '0};
   int          count_ignore_until[4] = '{default: '0};
@@ -256,6 +264,10 @@ module fsr_tb;
   bit          r_captured = '0;
   logic [31:0] r_first_data = '0;
   logic [40:0] axi_outputs_before = '0;
+  int          r_answer_edge = '0;
+  int          status_reads = '0;
+  int          history_known = '0;
+  int          history_ones = '0;
 
   // Results of the last axi_clk edge for the master tasks
   bit          aw_fired = '0;
@@ -269,6 +281,7 @@ module fsr_tb;
   int          last_write_edge = '0;
   int          last_ar_axi_edge = '0;
   int          last_aw_axi_edge = '0;
+  int          last_read_answer_edge = '0;
 
   // Register map helpers
 
@@ -305,12 +318,27 @@ module fsr_tb;
     r_expected = '0;
     r_known_mask = '1;
     r_expected_resp = OKAY;
+    r_answer_edge = edge_number;
+    last_read_answer_edge = edge_number;
     if (word == 12'h000)
       r_expected = ID_VALUE;
     else if (word == 12'h004)
       r_expected = {29'd0, control};
-    else if (word == 12'h008)
+    else if (word == 12'h008) begin
       r_known_mask = core_zeroed(edge_number) ? '1 : 32'hffff_ff00;
+
+      // Expect the full history as it stood after the previous edge
+      for (int n = 0; n < 4; n++) begin
+        bit known;
+        bit value;
+        history.expect_bit(n, edge_number - 1, known, value);
+        r_known_mask[8 + n] = known;
+        r_expected[8 + n] = value;
+        history_known += known;
+        history_ones += known & value;
+      end
+      status_reads++;
+    end
     else if (word == 12'h00c)
       r_expected = '0;
     else if (word >= 12'h100 && word <= 12'h17c) begin
@@ -344,8 +372,10 @@ module fsr_tb;
       control_change(edge_number, w_data[2:0]);
     if (word == 12'h00c && w_strobe[0])
       for (int n = 0; n < 4; n++)
-        if (w_data[n])
+        if (w_data[n]) begin
           clear_counters(n, edge_number);
+          history.clear(n, edge_number);
+        end
   endfunction
 
   // Monitors, sampled a quarter period before each rising edge
@@ -440,6 +470,15 @@ module fsr_tb;
           fail($sformatf("read of 0x%03h rresp %b, expected %b", ar_address, s_axi_rresp, r_expected_resp));
         if (r_captured && s_axi_rdata !== r_first_data)
           fail("s_axi_rdata changed while s_axi_rvalid was high");
+
+        // Note every FIFO that a STATUS read showed full, and check that a full FIFO is not empty
+        if (!r_captured && {ar_address[11:2], 2'b00} == 12'h008)
+          for (int n = 0; n < 4; n++) begin
+            if (s_axi_rdata[4 + n] === 1'b1)
+              history.full_read(n, r_answer_edge);
+            if (s_axi_rdata[4 + n] === 1'b1 && s_axi_rdata[n] !== 1'b1)
+              fail($sformatf("STATUS 0x%08h shows FIFO %0d full but empty", s_axi_rdata, n));
+          end
         r_captured = 1;
         r_first_data = s_axi_rdata;
       end
@@ -499,7 +538,12 @@ module fsr_tb;
   endfunction
 
   function automatic void drop_core_state(int edge_number);
+    history.reset_begin(edge_number);
+    if (core_release_edge != NEVER)
+      history.reset_end(core_release_edge + 3);
     for (int n = 0; n < 4; n++) begin
+      quads_out[n] = models[n].quad_number;
+      first_beat_edge[n] = 0;
       models[n].drop_all();
       models[n].clear_counters();
       observed_fragments[n] = 0;
@@ -565,6 +609,10 @@ module fsr_tb;
     pass = models[n].closed[0];
     if (pass.first_beat_edge < 0) begin
       pass.first_beat_edge = edge_number;
+
+      // A pass sends only after its last quad left the FIFO
+      if (pass.last_quad + 1 > quads_out[n])
+        quads_out[n] = pass.last_quad + 1;
       pass.beat_limit = control_bound(pass.open_edge - 4, edge_number, 1);
       pass.beat_floor = control_bound(pass.open_edge - 4, edge_number, 0);
     end
@@ -697,14 +745,23 @@ module fsr_tb;
     held_bin[n] = wave_bin[n];
     held_flags[n] = {wave_last[n], wave_bin_last[n]};
 
-    if (wave_valid[n] && wave_ready[n])
+    if (wave_valid[n] && wave_ready[n]) begin
+      if (first_beat_edge[n] == 0)
+        first_beat_edge[n] = edge_number;
       check_beat(n, edge_number);
+    end
   endfunction
 
   function automatic void sample_cycle();
     int edge_number;
     edge_number = edge_count + 1;
     edge_is_axi = axi_clk_en;
+    if (edge_is_axi)
+      axi_parity = edge_number % 2;
+
+    // Bound each FIFO by the quads taken less those known to have left it
+    for (int n = 0; n < 4; n++)
+      history.occupancy(n, edge_number, models[n].quad_number - quads_out[n]);
 
     sample_writeback(edge_number);
     if (edge_is_axi)
@@ -738,7 +795,8 @@ module fsr_tb;
       rast_valid = 1'b0;
       rast_taken = 0;
     end
-    if (!rast_valid && stim.beats.size() != 0 && !stim.random_percent(rast_gap_percent)) begin
+    if (!rast_valid && stim.beats.size() != 0 && edge_count + 1 >= rast_offer_edge &&
+        !stim.random_percent(rast_gap_percent)) begin
       rast_beat_t beat;
       beat = stim.beats.pop_front();
       rast_valid = 1'b1;
@@ -753,7 +811,8 @@ module fsr_tb;
 
     // Shader readiness
     for (int n = 0; n < 4; n++)
-      wave_ready[n] = !ready_hold[n] && (ready_percent[n] >= 100 || stim.random_percent(ready_percent[n]));
+      wave_ready[n] = !ready_hold[n] && edge_count + 1 >= ready_low_until[n] &&
+                      (ready_percent[n] >= 100 || stim.random_percent(ready_percent[n]));
 
     // Writeback traffic
     if (wb_percent > 0) begin
@@ -957,6 +1016,7 @@ module fsr_tb;
     @(negedge clk);
     rst_n = 1'b1;
     core_release_edge = edge_count + 1;
+    history.reset_end(core_release_edge + 3);
     first_rast_after_release = 0;
   endtask
 
@@ -1056,6 +1116,7 @@ module fsr_tb;
 
   // Compare every counter with the model after the sorter has gone idle
   task automatic check_counters(string what);
+    check_status_idle();
     for (int n = 0; n < 4; n++)
       for (int k = 0; k < 8; k++) begin
         logic [31:0] value;
@@ -1150,8 +1211,16 @@ module fsr_tb;
              state, what);
   endtask
 
+  // Compare the live FIFO bits of STATUS; the monitor checks bits 11:8 on every read
+  task automatic expect_status_live(logic [7:0] live);
+    logic [31:0] data;
+    read_register(12'h008, data);
+    if (data[7:0] !== live || data[31:12] !== '0)
+      fail($sformatf("STATUS 0x%08h, expected 0x%02h in bits 7:0 and 0 in bits 31:12", data, live));
+  endtask
+
   task automatic check_status_idle();
-    expect_register(12'h008, 32'h0, OKAY);
+    expect_status_live(8'h00);
   endtask
 
   // Runs
@@ -1759,7 +1828,7 @@ module fsr_tb;
     stim.push_layers(2, stim.slice_bin(2, 70), 2, 1);
     send("bins on slice 1 with its shader stalled", 1);
     wait_blocked();
-    expect_register(12'h008, 32'h22, OKAY);
+    expect_status_live(8'h22);
     core_reset_assert();
     write_register(12'h00c, 32'hf, 4'b0001, OKAY);
     repeat (4)
@@ -1947,7 +2016,7 @@ module fsr_tb;
       stim.push_layers(n, stim.slice_bin(n, 32), 1, 1);
       send($sformatf("rest of the third bin on slice %0d", n), 2);
       wait_blocked();
-      expect_register(12'h008, 32'h11 << n, OKAY);
+      expect_status_live(8'h11 << n);
       check_stall(n, "FIFO full");
       ready_hold[n] = 0;
       wait_drain($sformatf("blocked slice %0d", n));
@@ -2028,6 +2097,609 @@ module fsr_tb;
     check_counters("writeback");
   endtask
 
+  // FIFO full history
+
+  int          fill_quads[4] = '{default: '0};
+  int          fill_delay[4] = '{default: '0};
+  int          drain_delay[4] = '{default: '0};
+
+  function automatic int axi_edge_from(int edge_number);
+    return (edge_number % 2 == axi_parity) ? edge_number : edge_number + 1;
+  endfunction
+
+  // Wait for the falling edge that follows a clk edge
+  task automatic wait_after_edge(int edge_number);
+    if (edge_count > edge_number)
+      fail($sformatf("the schedule missed edge %0d", edge_number));
+    while (edge_count < edge_number)
+      @(negedge clk);
+  endtask
+
+  // Read a register so that it is answered at an axi_clk edge
+  task automatic read_answered_at(logic [11:0] address, int answer_edge, output logic [31:0] data);
+    logic [1:0] response;
+    bit done;
+    wait_after_edge(answer_edge - 6);
+    axi_read(address, 0, data, response, done);
+    if (!done || last_read_answer_edge != answer_edge)
+      fail($sformatf("read of 0x%03h answered at edge %0d, planned for %0d", address, last_read_answer_edge,
+                     answer_edge));
+  endtask
+
+  // Write COUNTER_CLEAR so that it takes effect at an axi_clk edge
+  task automatic clear_at(logic [3:0] slices, logic [3:0] strobe, int write_edge);
+    logic [1:0] response;
+    bit done;
+    wait_after_edge(write_edge - 6);
+    axi_write(12'h00c, {28'd0, slices}, strobe, TOGETHER, 0, response, done);
+    if (!done || response !== OKAY || last_write_edge != write_edge)
+      fail($sformatf("COUNTER_CLEAR took effect at edge %0d, planned for %0d", last_write_edge, write_edge));
+  endtask
+
+  function automatic void check_status(string what, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
+  endfunction
+
+  task automatic expect_status(string what, logic [31:0] expected, logic [31:0] mask);
+    logic [31:0] data;
+    read_register(12'h008, data);
+    check_status(what, data, expected, mask);
+  endtask
+
+  // Restart the core from reset with every shader ready
+  task automatic restart_core();
+    for (int n = 0; n < 4; n++) begin
+      ready_hold[n] = 0;
+      ready_low_until[n] = 0;
+      ready_percent[n] = 100;
+    end
+    rast_offer_edge = 0;
+    rast_gap_percent = 0;
+    core_reset_assert();
+    repeat (2)
+      @(negedge clk);
+    core_reset_release();
+    wait_after_edge(core_release_edge + 3);
+  endtask
+
+  // Send one quad in a beat of its own and let it settle
+  task automatic send_quad(int n, logic [9:0] bin, int position, bit last);
+    stim.push_quad(n, bin, position / 8, position % 8, 16'hffff, last);
+    stim.pack_single();
+    wait_rast_queue();
+    repeat (3)
+      @(negedge clk);
+  endtask
+
+  // Stall shader n behind two closed bins of one layer, then queue quads of a third bin in front of it
+  task automatic stall_slice(int n, int quads);
+    ready_hold[n] = 1;
+    stim.push_layers(n, stim.slice_bin(n, 1), 1, 1);
+    stim.push_layers(n, stim.slice_bin(n, 2), 1, 1);
+    stim.pack_single();
+    wait_rast_queue();
+    repeat (8)
+      @(negedge clk);
+    for (int i = 0; i < quads; i++)
+      send_quad(n, stim.slice_bin(n, 3), i, 0);
+  endtask
+
+  // Restart, then leave FIFO n one quad short of full or full, and check STATUS
+  // The setup spaces its quads, so the FIFO only ever grows and is never full before the last quad.
+  task automatic prepare_fifo(int n, bit full);
+    string state;
+    state = "one short of full";
+    if (full)
+      state = "full";
+    restart_core();
+    stall_slice(n, full ? fill_quads[n] : fill_quads[n] - 1);
+    repeat (24)
+      @(negedge clk);
+    expect_status($sformatf("slice %0d stalled, FIFO %s", n, state),
+                  full ? 32'h111 << n : 32'h001 << n, '1);
+  endtask
+
+  // Offer the quad that fills FIFO n so that it is taken at an edge
+  task automatic offer_fill_at(int n, int take_edge);
+    if (take_edge < edge_count + 2)
+      fail($sformatf("fill quad planned for edge %0d, too close to %0d", take_edge, edge_count));
+    rast_offer_edge = take_edge;
+    stim.push_quad(n, stim.slice_bin(n, 3), (fill_quads[n] - 1) / 8, (fill_quads[n] - 1) % 8, 16'hffff, 0);
+    stim.pack_single();
+  endtask
+
+  function automatic void check_fill_taken(int take_edge);
+    if (last_take_edge != take_edge)
+      fail($sformatf("fill quad taken at edge %0d, planned for %0d", last_take_edge, take_edge));
+  endfunction
+
+  // Raise shader n's ready from an edge on
+  task automatic release_shader_at(int n, int ready_edge);
+    if (ready_edge < edge_count + 2)
+      fail($sformatf("shader release planned for edge %0d, too close to %0d", ready_edge, edge_count));
+    ready_low_until[n] = ready_edge;
+    ready_percent[n] = 100;
+    ready_hold[n] = 0;
+  endtask
+
+  function automatic void check_release(int n, int ready_edge);
+    if (first_beat_edge[n] != ready_edge)
+      fail($sformatf("wave%0d sent its held beat at edge %0d, its ready rose at %0d", n, first_beat_edge[n],
+                     ready_edge));
+  endfunction
+
+  // Count the quads that fill FIFO n behind the stalled shader
+  task automatic find_fill_quads(int n);
+    logic [31:0] data;
+    restart_core();
+    stall_slice(n, 0);
+    fill_quads[n] = 0;
+    data = '0;
+    while (fill_quads[n] < 16 && !data[4 + n]) begin
+      send_quad(n, stim.slice_bin(n, 3), fill_quads[n], 0);
+      fill_quads[n]++;
+      repeat (16)
+        @(negedge clk);
+      read_register(12'h008, data);
+    end
+    if (!data[4 + n])
+      fail($sformatf("FIFO %0d not full after %0d quads behind a stalled shader", n, fill_quads[n]));
+  endtask
+
+  // Take the filling quad 'lead' edges before a STATUS read is answered
+  task automatic fill_trial(int n, int lead, output logic [31:0] data);
+    int answer_edge;
+    int take_edge;
+    prepare_fifo(n, 0);
+    answer_edge = axi_edge_from(edge_count + 14 + lead);
+    take_edge = answer_edge - lead;
+    offer_fill_at(n, take_edge);
+    read_answered_at(12'h008, answer_edge, data);
+    check_fill_taken(take_edge);
+  endtask
+
+  // Raise the stalled shader's ready 'lead' edges before a STATUS read is answered
+  task automatic drain_trial(int n, int lead, output logic [31:0] data);
+    int answer_edge;
+    int ready_edge;
+    prepare_fifo(n, 1);
+    answer_edge = axi_edge_from(edge_count + 14 + lead);
+    ready_edge = answer_edge - lead;
+    release_shader_at(n, ready_edge);
+    read_answered_at(12'h008, answer_edge, data);
+    check_release(n, ready_edge);
+    if (!data[8 + n])
+      fail($sformatf("FIFO %0d full for many cycles, yet STATUS 0x%08h lacks bit %0d", n, data, 8 + n));
+  endtask
+
+  // Measure from the ports when FIFO n fills and drains
+  // The specification gives no latency from a rasterizer beat into a FIFO or from a shader's ready to the slice
+  // taking quads, so each is found once from STATUS reads and then used to place full cycles at chosen edges.
+  task automatic measure_fifo(int n);
+    logic [31:0] data;
+    int low;
+    int high;
+    find_fill_quads(n);
+
+    // Find the fill delay: the FIFO is full at the read from the first lead on, and the history bit one edge later
+    fill_delay[n] = -1;
+    for (int lead = 0; lead <= 12 && fill_delay[n] < 0; lead++) begin
+      fill_trial(n, lead, data);
+      if (data[4 + n])
+        fill_delay[n] = lead;
+      else
+        check_status($sformatf("FIFO %0d fill taken %0d edges before the read", n, lead), data, 32'h001 << n, '1);
+    end
+    if (fill_delay[n] < 0) begin
+      fail($sformatf("FIFO %0d never read full after its filling quad", n));
+      return;
+    end
+    check_status($sformatf("FIFO %0d first read full", n), data, 32'h011 << n, '1);
+    fill_trial(n, fill_delay[n] + 1, data);
+    check_status($sformatf("FIFO %0d read one edge after it filled", n), data, 32'h111 << n, '1);
+
+    // Find the drain delay by halving: the last lead at which the read still finds the FIFO full
+    low = 0;
+    high = 80;
+    drain_trial(n, low, data);
+    if (!data[4 + n])
+      fail($sformatf("FIFO %0d not full at the edge its shader became ready", n));
+    drain_trial(n, high, data);
+    if (data[4 + n])
+      fail($sformatf("FIFO %0d still full %0d edges after its shader became ready", n, high));
+    while (high - low > 1) begin
+      int middle;
+      middle = (low + high) / 2;
+      drain_trial(n, middle, data);
+      if (data[4 + n])
+        low = middle;
+      else
+        high = middle;
+    end
+    drain_delay[n] = low;
+    $display("[%s] cycle %0d: FIFO %0d fills with quad %0d, full %0d edges after it is taken and %0d edges after the shader is ready",
+             test_name, edge_count, n, fill_quads[n], fill_delay[n], drain_delay[n]);
+  endtask
+
+  // Prepare FIFO n and plan it full from edge 'first' to edge 'last'
+  // A first edge of 0 keeps the FIFO full from before, and a last edge of NEVER keeps it full.
+  task automatic plan_full(int n, int first, int last);
+    if (first > 0)
+      offer_fill_at(n, first - fill_delay[n]);
+    if (last != NEVER)
+      release_shader_at(n, last - drain_delay[n]);
+  endtask
+
+  function automatic void check_plan(int n, int first, int last);
+    if (first > 0)
+      check_fill_taken(first - fill_delay[n]);
+    if (last != NEVER)
+      check_release(n, last - drain_delay[n]);
+  endfunction
+
+  // Bit 8+n from the reference model, given the edges at which the FIFO was full and a clear at W
+  function automatic bit modelled_history(int first, int last, int write_edge, int state_edge);
+    full_history exact;
+    bit known;
+    bit value;
+    exact = new(QUAD_FIFO_DEPTH);
+    exact.reset_end(0);
+    if (write_edge > 0 && write_edge < state_edge)
+      exact.clear(0, write_edge);
+    if (first <= state_edge)
+      exact.full_read(0, last < state_edge ? last : state_edge);
+    exact.expect_bit(0, state_edge, known, value);
+    return value;
+  endfunction
+
+  // Full for one cycle on every slice, at an axi_clk edge and between two
+  task automatic run_history_pulse();
+    for (int n = 0; n < 4; n++)
+      measure_fifo(n);
+
+    for (int n = 0; n < 4; n++)
+      for (int on_axi = 1; on_axi >= 0; on_axi--) begin
+        logic [31:0] data;
+        int full_edge;
+        string where;
+        where = on_axi ? "an axi_clk" : "not an axi_clk";
+        prepare_fifo(n, 0);
+        full_edge = axi_edge_from(edge_count + 20 + drain_delay[n] + fill_delay[n]) + (on_axi ? 0 : 1);
+        plan_full(n, full_edge, full_edge);
+        if (on_axi) begin
+          read_answered_at(12'h008, full_edge, data);
+          check_status($sformatf("FIFO %0d read in its one full cycle", n), data, 32'h011 << n, '1);
+          read_answered_at(12'h008, full_edge + 8, data);
+        end else
+          read_answered_at(12'h008, full_edge + 1, data);
+        check_status($sformatf("FIFO %0d read after its one full cycle", n), data, 32'h100 << n, ~(32'h1 << n));
+        check_plan(n, full_edge, full_edge);
+        repeat (200)
+          @(negedge clk);
+        expect_status($sformatf("FIFO %0d drained after one full cycle", n), 32'h100 << n, '1);
+        $display("[%s] cycle %0d: FIFO %0d full only at edge %0d (%s edge), bit %0d kept", test_name, edge_count, n,
+                 full_edge, where, 8 + n);
+      end
+  endtask
+
+  // One clear case: FIFO full from edge W+first to W+last, STATUS read at W+read and again at W+16
+  typedef struct {
+    string what;
+    int    first;
+    int    last;
+    int    read;
+    bit    full_at_read;
+    bit    seen_at_read;
+    bit    seen_later;
+  } clear_case_t;
+
+  localparam int BEFORE = -1000;
+  localparam int AFTER = 1000;
+
+  // Clear of a slice while its FIFO fills or drains around the clear's edges
+  task automatic run_history_clear();
+    clear_case_t cases[$];
+
+    // Offsets from the clear's edge W; every expectation also comes from the reference model
+    cases = '{
+      '{"stays full", BEFORE, AFTER, 2, 1, 0, 1},
+      '{"stays full", BEFORE, AFTER, 4, 1, 1, 1},
+      '{"stays full", BEFORE, AFTER, 0, 1, 1, 1},
+      '{"full until W+1", BEFORE, 1, 2, 0, 0, 0},
+      '{"full until W+2", BEFORE, 2, 2, 1, 0, 0},
+      '{"full until W+3", BEFORE, 3, 4, 0, 1, 1},
+      '{"full at W only", 0, 0, 0, 1, 0, 0},
+      '{"full at W+1 only", 1, 1, 2, 0, 0, 0},
+      '{"full at W+2 only", 2, 2, 2, 1, 0, 0},
+      '{"full at W+1 and W+2 only", 1, 2, 4, 0, 0, 0},
+      '{"full at W+3 only", 3, 3, 4, 0, 1, 1},
+      '{"full from W+2 on", 2, AFTER, 2, 1, 0, 1},
+      '{"full from W+3 on", 3, AFTER, 4, 1, 1, 1}
+    };
+
+    foreach (cases[i]) begin
+      clear_case_t c;
+      logic [31:0] data;
+      logic [31:0] expected;
+      int n;
+      int write_edge;
+      int first;
+      int last;
+      c = cases[i];
+      n = i % 4;
+      prepare_fifo(n, c.first == BEFORE);
+      write_edge = axi_edge_from(edge_count + 20 + drain_delay[n] + fill_delay[n]);
+      first = (c.first == BEFORE) ? 0 : write_edge + c.first;
+      last = (c.last == AFTER) ? NEVER : write_edge + c.last;
+
+      // Check the case table against the model
+      if (c.seen_at_read != modelled_history(first, last, write_edge, write_edge + c.read - 1) ||
+          c.seen_later != modelled_history(first, last, write_edge, write_edge + 15))
+        fail($sformatf("clear case '%s': the table and the reference model disagree", c.what));
+
+      plan_full(n, first, last);
+      fork
+        clear_at(4'b0001 << n, 4'b0001, write_edge);
+        read_answered_at(12'h008, write_edge + c.read, data);
+      join
+      expected = (32'(c.seen_at_read) << (8 + n)) | (32'(c.full_at_read) << (4 + n)) | (32'h1 << n);
+      check_status($sformatf("slice %0d %s, read at W+%0d", n, c.what, c.read), data, expected, '1);
+
+      read_answered_at(12'h008, write_edge + 16, data);
+      expected = (32'(c.seen_later) << (8 + n)) | (32'(last == NEVER) << (4 + n));
+      check_status($sformatf("slice %0d %s, read at W+16", n, c.what), data, expected, ~(32'h1 << n));
+      check_plan(n, first, last);
+      $display("[%s] cycle %0d: slice %0d %s, clear at edge %0d: bit %0d read %0d at W+%0d and %0d at W+16", test_name,
+               edge_count, n, c.what, write_edge, 8 + n, c.seen_at_read, c.read, c.seen_later);
+    end
+  endtask
+
+  // Clears of other slices, and a clear without its strobe
+  task automatic run_history_other();
+    int write_edge;
+    logic [31:0] data;
+
+    // Fill every FIFO
+    restart_core();
+    for (int n = 0; n < 4; n++)
+      stall_slice(n, fill_quads[n]);
+    repeat (24)
+      @(negedge clk);
+    expect_status("every FIFO full", 32'hfff, '1);
+
+    // Drain slices 0 and 2
+    ready_hold[0] = 0;
+    ready_hold[2] = 0;
+    repeat (100)
+      @(negedge clk);
+    expect_status("FIFOs 1 and 3 full, 0 and 2 drained", 32'hfaa, '1);
+
+    // Clear slices 0 and 2 while 1 and 3 stay full
+    write_edge = axi_edge_from(edge_count + 12);
+    fork
+      clear_at(4'b0101, 4'b0001, write_edge);
+      read_answered_at(12'h008, write_edge + 2, data);
+    join
+    check_status("slices 0 and 2 cleared", data, 32'haaa, '1);
+    expect_status("slices 0 and 2 cleared, read later", 32'haaa, '1);
+
+    // Clear slice 1 with its FIFO full
+    write_edge = axi_edge_from(edge_count + 12);
+    fork
+      clear_at(4'b0010, 4'b0001, write_edge);
+      read_answered_at(12'h008, write_edge + 2, data);
+    join
+    check_status("full slice 1 cleared, read at W+2", data, 32'h8aa, '1);
+    expect_status("full slice 1 cleared, read later", 32'haaa, '1);
+
+    // Write every clear bit without strobe 0
+    write_edge = axi_edge_from(edge_count + 12);
+    clear_at(4'b1111, 4'b1110, write_edge);
+    expect_status("clear without strobe 0", 32'haaa, '1);
+
+    // Drain slices 1 and 3, then clear them one at a time
+    ready_hold[1] = 0;
+    ready_hold[3] = 0;
+    repeat (100)
+      @(negedge clk);
+    expect_status("every FIFO drained", 32'ha00, '1);
+    clear_at(4'b1000, 4'b0001, axi_edge_from(edge_count + 12));
+    expect_status("slice 3 cleared", 32'h200, '1);
+    clear_at(4'b0001, 4'b0001, axi_edge_from(edge_count + 12));
+    expect_status("slice 0 cleared again", 32'h200, '1);
+    clear_at(4'b0100, 4'b0001, axi_edge_from(edge_count + 12));
+    expect_status("slice 2 cleared again", 32'h200, '1);
+    clear_at(4'b0010, 4'b0001, axi_edge_from(edge_count + 12));
+    expect_status("slice 1 cleared", 32'h000, '1);
+    $display("[%s] cycle %0d: clears of other slices checked", test_name, edge_count);
+  endtask
+
+  // Core reset around a full FIFO, in mid-traffic, and against a clear
+  task automatic run_history_core_reset();
+    logic [31:0] data;
+    int reset_edge;
+    int answer_edge;
+    int write_edge;
+
+    // Read one, two and three edges after the first reset edge R, with FIFO 1 full
+    for (int offset = 1; offset <= 3; offset++) begin
+      prepare_fifo(1, 1);
+      answer_edge = axi_edge_from(edge_count + 12);
+      reset_edge = answer_edge - offset;
+      fork
+        begin
+          wait_after_edge(reset_edge - 2);
+          core_reset_assert();
+          if (core_reset_edge != reset_edge)
+            fail($sformatf("core reset at edge %0d, planned for %0d", core_reset_edge, reset_edge));
+        end
+        read_answered_at(12'h008, answer_edge, data);
+      join
+      check_status($sformatf("FIFO 1 full, read at R+%0d", offset), data, (offset < 3) ? 32'h222 : 32'h000, '1);
+      repeat (6)
+        @(negedge clk);
+      expect_status("in reset", 32'h000, '1);
+      core_reset_release();
+      wait_after_edge(core_release_edge + 3);
+      expect_status("after the reset", 32'h000, '1);
+    end
+    $display("[%s] cycle %0d: STATUS read at R+1, R+2 and R+3 with a full FIFO", test_name, edge_count);
+
+    // Core reset in mid-traffic with shader 1 stalled
+    restart_core();
+    for (int n = 0; n < 4; n++) begin
+      ready_percent[n] = 70;
+      stim.push_random_slice(n);
+    end
+    ready_hold[1] = 1;
+    send("random traffic, shader 1 stalled", 1);
+    wait_blocked();
+    expect_status("mid-traffic, FIFO 1 full", 32'h222, 32'h222);
+    core_reset_assert();
+    stim.beats.delete();
+    repeat (4)
+      @(negedge clk);
+    expect_status("in reset after mid-traffic", 32'h000, '1);
+    ready_hold[1] = 0;
+
+    // Offer a beat, a STATUS read and a clear in the first cycle after the reset
+    fork
+      release_with_offer();
+      begin
+        while (core_release_edge == NEVER)
+          @(negedge clk);
+        answer_edge = axi_edge_from(core_release_edge + 4) + 2;
+        read_answered_at(12'h008, answer_edge, data);
+        check_status("first read after the reset", data, 32'h000, 32'hf00);
+        if (answer_edge - 2 > core_release_edge + 5)
+          fail("the first read after the reset was not accepted in its first cycle");
+        clear_at(4'b1111, 4'b0001, axi_edge_from(edge_count + 6));
+      end
+    join
+
+    // Close the passes that the beat offered across the reset opened
+    for (int n = 0; n < 4; n++)
+      stim.push_quad(n, stim.slice_bin(n, 200), 0, 0, 16'hffff, 1);
+    stim.pack_aligned();
+    wait_drain("traffic after a reset with a full FIFO");
+    expect_status("drained after the reset", 32'h000, '1);
+
+    // Full history again after the reset
+    stall_slice(2, fill_quads[2]);
+    repeat (24)
+      @(negedge clk);
+    expect_status("FIFO 2 full after the reset", 32'h444, '1);
+
+    // Clear of a full slice meeting the core reset
+    answer_edge = axi_edge_from(edge_count + 12);
+    write_edge = answer_edge;
+    fork
+      clear_at(4'b0100, 4'b0001, write_edge);
+      begin
+        wait_after_edge(write_edge - 2);
+        core_reset_assert();
+      end
+    join
+    repeat (6)
+      @(negedge clk);
+    expect_status("clear meeting a core reset", 32'h000, '1);
+    core_reset_release();
+    wait_after_edge(core_release_edge + 3);
+    expect_status("after a clear in reset", 32'h000, '1);
+    $display("[%s] cycle %0d: core resets checked", test_name, edge_count);
+  endtask
+
+  // AXI resets while the history is set and while a FIFO fills
+  task automatic run_history_axi_reset();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+
+    // Set bits 8 and 10, then drain
+    restart_core();
+    stall_slice(0, fill_quads[0]);
+    stall_slice(2, fill_quads[2]);
+    repeat (24)
+      @(negedge clk);
+    expect_status("FIFOs 0 and 2 full", 32'h555, '1);
+    ready_hold[0] = 0;
+    ready_hold[2] = 0;
+    repeat (100)
+      @(negedge clk);
+    expect_status("FIFOs 0 and 2 drained", 32'h500, '1);
+
+    // Fill FIFO 3 during an AXI reset, and read in the first cycle after it
+    axi_reset_assert();
+    stall_slice(3, fill_quads[3]);
+    repeat (24)
+      @(negedge clk);
+    axi_reset_release();
+    expect_status("FIFO 3 filled during an AXI reset", 32'hd88, '1);
+    if (first_axi_accept_after_release != axi_release_edge + 3)
+      fail($sformatf("first read after the AXI reset accepted at axi edge %0d, expected B+3 = %0d",
+                     first_axi_accept_after_release, axi_release_edge + 3));
+
+    // Two-edge AXI reset with a STATUS response waiting
+    fork
+      axi_read(12'h008, 1000, data, response, done);
+    join_none
+    repeat (12)
+      @(negedge clk);
+    if (!s_axi_rvalid)
+      fail("STATUS response not waiting before the AXI reset");
+    axi_reset_assert();
+    axi_wait_edge();
+    axi_reset_release();
+    expect_status("after a two-edge AXI reset", 32'hd88, '1);
+
+    // Drain slice 3
+    ready_hold[3] = 0;
+    repeat (100)
+      @(negedge clk);
+    expect_status("FIFO 3 drained", 32'hd00, '1);
+    $display("[%s] cycle %0d: AXI resets left bits 11:8", test_name, edge_count);
+  endtask
+
+  // ID at every byte address, in a core reset and right after an AXI reset
+  task automatic run_identity();
+    logic [31:0] data;
+    for (int offset = 0; offset < 4; offset++) begin
+      read_register(12'(offset), data);
+      if (data !== ID_VALUE)
+        fail($sformatf("ID read at 0x%03h returned 0x%08h, expected 0x%08h", offset, data, ID_VALUE));
+    end
+    if (data[7:0] !== 8'h02)
+      fail($sformatf("ID revision 0x%02h, expected 0x02", data[7:0]));
+
+    core_reset_assert();
+    repeat (3)
+      @(negedge clk);
+    expect_register(12'h000, ID_VALUE, OKAY);
+    core_reset_release();
+    wait_after_edge(core_release_edge + 3);
+
+    axi_reset_assert();
+    repeat (2)
+      axi_wait_edge();
+    axi_reset_release();
+    expect_register(12'h000, ID_VALUE, OKAY);
+    if (first_axi_accept_after_release != axi_release_edge + 3)
+      fail("ID read after the AXI reset not accepted in its first cycle");
+    $display("[%s] cycle %0d: ID 0x%08h checked", test_name, edge_count, ID_VALUE);
+  endtask
+
+  task automatic run_history();
+    cycle_limit = 200000;
+    wb_percent = 20;
+    run_identity();
+    run_history_pulse();
+    run_history_clear();
+    run_history_other();
+    run_history_core_reset();
+    run_history_axi_reset();
+  endtask
+
   // Run control
 
   initial begin
@@ -2039,11 +2711,13 @@ module fsr_tb;
 
     for (int n = 0; n < 4; n++) begin
       models[n] = new(n);
+      quads_out[n] = 0;
       ready_percent[n] = 100;
       ready_hold[n] = 0;
       stall_base_edge[n] = 0;
       internal_known[n] = 1;
     end
+    history = new(QUAD_FIFO_DEPTH);
     control_change(0, 3'd7);
     cycle_limit = 60000;
     wb_percent = 30;
@@ -2066,20 +2740,35 @@ module fsr_tb;
     repeat (8)
       @(negedge clk);
 
-    case (test_name)
-      "smoke":      run_smoke();
-      "workload":   run_workload();
-      "random":     run_random();
-      "hazard":     run_hazard();
-      "capacity":   run_capacity();
-      "handoff":    run_handoff();
-      "empty":      run_empty();
-      "core_reset": run_core_reset();
-      "axi_reset":  run_axi_reset();
-      "axi":        run_axi();
-      "writeback":  run_writeback();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run each test of a comma-separated list in turn
+    begin
+      string rest;
+      rest = test_name;
+      while (rest.len() > 0) begin
+        string name;
+        int cut;
+        cut = 0;
+        while (cut < rest.len() && rest[cut] != ",")
+          cut++;
+        name = rest.substr(0, cut - 1);
+        rest = (cut < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
+        case (name)
+          "smoke":      run_smoke();
+          "workload":   run_workload();
+          "random":     run_random();
+          "hazard":     run_hazard();
+          "capacity":   run_capacity();
+          "handoff":    run_handoff();
+          "empty":      run_empty();
+          "core_reset": run_core_reset();
+          "axi_reset":  run_axi_reset();
+          "axi":        run_axi();
+          "writeback":  run_writeback();
+          "history":    run_history();
+          default:      fail($sformatf("unknown test %s", name));
+        endcase
+      end
+    end
 
     $display("[%s] cycle %0d: %0d quads, %0d fragments taken, beats per port %0d %0d %0d %0d, %0d writeback beats checked",
              test_name, edge_count, quads_taken, fragments_taken, beats_seen[0], beats_seen[1], beats_seen[2],
@@ -2087,6 +2776,8 @@ module fsr_tb;
     $display("[%s] passes sent per port %0d %0d %0d %0d, %0d closed full, %0d empty", test_name, passes_seen[0],
              passes_seen[1], passes_seen[2], passes_seen[3], full_passes_seen, empty_passes_seen);
     $display("[%s] %0d short waves checked against the wave after them", test_name, short_waves_checked);
+    $display("[%s] %0d STATUS reads, %0d of their history bits known to the model (%0d of them 1)", test_name,
+             status_reads, history_known, history_ones);
     $display("FIGURE cycles %0d", edge_count);
     if (errors == 0)
       $display("BENCH PASS");
