# Sorter top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# AXI clock
# axi_clk_en is high in every other core cycle, so the gate passes one clk
# pulse in two: edges 1, 2 and 5 of clk. The gate is found as the ICG that
# axi_clk_en reaches.
set axi_gate [get_cells -filter "ref_name =~ ICGx*" \
  [get_fanout -from [get_ports axi_clk_en] -flat -only_cells]]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, since their views are typical only
# They are read only when the slices are timed flat with the top.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $typical_only] > 0} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Hold test_mode low
# test_mode only hands the raw reset ports to the reset registers for scan.
set_case_analysis 0 [get_ports test_mode]

# Constant lane bits of the slices' waves
# Lane b carries only pixels of node bank b = {pixel_y[0], pixel_x[0]}, and
# an invalid lane is all zero, so each pixel bit that is 0 in b (lane 0
# bits 44 and 48, lane 1 bit 101, lane 2 bit 150) is tied low in the slice
# and its output has no timing arc.
set_case_analysis 0 [get_pins {u_slice_*/wave_data[44] u_slice_*/wave_data[48] u_slice_*/wave_data[101] u_slice_*/wave_data[150]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {wb_west_out[*] wb_east_out[*]}]

# Slew limit at the slices' pins
# The slice views carry no slew limit on their inputs, and their setup and
# hold checks are scalars that assume the sharp edge of the slice's own port
# driver. Without a limit, routed spine wires reached the south slices'
# inputs with up to 645 ps of slew at SS. The kit's cell limit is applied
# to every pin of the design, so that the slice pins are repaired too.
set_max_transition 320 [current_design]

# Budgets from the mean clock arrival
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Rasterizer
set rast_inputs [get_ports {rast_valid rast_lane_valid[*] rast_last[*] rast_quad[*]}]
set_input_delay {*}$core -max 500 $rast_inputs
set_input_delay {*}$core -min 0 $rast_inputs
set_output_delay {*}$core -max 500 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# Waves
set wave_inputs [get_ports {wave*_ready}]
set wave_outputs [get_ports {wave*_valid wave*_data[*] wave*_bin[*] wave*_last wave*_bin_last}]
set_input_delay {*}$core -max 450 $wave_inputs
set_input_delay {*}$core -min 0 $wave_inputs
set_output_delay {*}$core -max 450 $wave_outputs
set_output_delay {*}$core -min 0 $wave_outputs

# Writeback
set wb_inputs [get_ports {wb_west_in[*] wb_east_in[*]}]
set wb_outputs [get_ports {wb_west_out[*] wb_east_out[*]}]
set_input_delay {*}$core -max 560 $wb_inputs
set_input_delay {*}$core -min 0 $wb_inputs
set_output_delay {*}$core -max 560 $wb_outputs
set_output_delay {*}$core -min 0 $wb_outputs

# AXI4-Lite on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
  s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Clock enable, scan and test
set control_inputs [get_ports {axi_clk_en scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable to scan outputs
# Sign-off reads scan_en_idle.sdc ahead of this file, which holds scan_en
# at 0 and sets scan_en_idle. The flows leave scan_en free, and there each
# scan_out is its chain's last flop gated by scan_en, which the tester
# samples only in shift, after scan_en has settled for a whole shift cycle.
# The shift mode times that path against its own clock, so it is false
# here.
if {![info exists ::scan_en_idle]} {
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Resets
# rst_n and s_axi_aresetn are asynchronous: each reaches only its
# synchronizer's set and reset pins and, through them, the register behind
# it. Bound them by one core period and drop their hold checks.
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set_max_delay -ignore_clock_latency 1111 -from $reset_inputs
set_false_path -hold -from $reset_inputs
