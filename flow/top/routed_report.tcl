# Routed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the committed constraints against the built tree
set ::clock_tree_built 1
source $::env(FSR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# Read the extracted parasitics at both corners
# One set serves both, since the kit has one extraction rule deck.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst setup and hold over both corners
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
source [file join [file dirname [info script]] slice_clocks.tcl]
report_slice_clocks
report_clock_skew -include_internal_latency

# Show the worst setup and hold paths by interface
group_path -name scan_enable -from [get_ports scan_en]
group_path -name rasterizer -from [get_ports -filter "direction == input" rast_*]
group_path -name waves -to [get_ports -filter "direction == output" wave*]
group_path -name writeback -to [get_ports -filter "direction == output" wb_*]
group_path -name axi_in -from [get_ports -filter "direction == input" s_axi_*]
group_path -name axi_out -to [get_ports -filter "direction == output" s_axi_*]
group_path -name into_slices -to [get_cells -filter "ref_name == fsr_slice" *]
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
