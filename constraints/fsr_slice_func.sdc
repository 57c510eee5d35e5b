# Sorter slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays take a
# 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs -no_clocks]
set_load 10 [get_ports {wb_in[*] wb_out[*]}]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Reset, configuration and quads from the spine
set spine_inputs [get_ports {rst_n cfg_wave_beats[*] quad_valid quad_data[*] quad_last}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 700 [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# Event pulses to the counters
set_output_delay {*}$outside -max 800 [get_ports event_*]
set_output_delay {*}$outside -min 0 [get_ports event_*]

# Waves to the shader cluster
set wave_outputs [get_ports {wave_valid wave_data[*] wave_bin[*] wave_last wave_bin_last}]
set_input_delay {*}$outside -max 550 [get_ports wave_ready]
set_input_delay {*}$outside -min 0 [get_ports wave_ready]
set_output_delay {*}$outside -max 550 $wave_outputs
set_output_delay {*}$outside -min 0 $wave_outputs

# Writeback bus
set_input_delay {*}$outside -max 650 [get_ports {wb_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wb_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {wb_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wb_out[*]}]

# Scan ports from the spine
# scan_en is left free, so that shift paths are timed and repaired too.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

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
