# Sorter top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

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

# The scan enable is timed here, not held
# With a slow scan enable (doc/plan.rst, Scan) scan_en changes only in this
# mode: it rises before the first shift edge and falls at least one shift
# cycle before the capture edge. It is therefore left free, with the shift
# budget below, so that its transitions into every scan flop's SE pin and
# into the AXI clock gate's test enable are timed against the 10 ns clock,
# and both the shift paths (scan_en = 1) and the capture paths (scan_en = 0)
# are timed at that clock.

# Hold test mode
# test_mode hands the raw reset ports to the reset registers, so both
# resets are timed here as plain synchronous inputs.
set_case_analysis 1 [get_ports test_mode]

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
set shift [at_mean_arrival clk]
set timed_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$shift -max 3000 $timed_inputs
set_input_delay {*}$shift -min 0 $timed_inputs
set_output_delay {*}$shift -max 3000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
