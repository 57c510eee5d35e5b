# Slice trunk skew on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slice_clocks.tcl]
set ::clock_tree_built 1
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check that one corner is loaded
if {[llength [sta::scenes]] != 1} {
  utl::error FLW 964 "trunk_measure: [llength [sta::scenes]] corners are loaded, expected one"
}

# Extract the routed wires
# The global routes put the top registers about 30 ps later at SS than the
# routed wires do, so the trunks are judged on extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_trunks.spef
read_spef $::env(RESULTS_DIR)/6_trunks.spef
report_slice_clocks

# Plan the pads that bring each slice's flops nearest the mean
set insertion [slice_insertion]
set mean [register_mean]
set plan [open $::env(RESULTS_DIR)/6_trunks.plan w]
foreach slice [get_cells -filter "ref_name == fsr_slice" *] {
  set name [get_full_name $slice]
  set pin [[$block findInst $name] findITerm clk]
  set skew [expr {[slice_arrival $name] + $insertion - $mean}]
  set pad [[[$pin getNet] getFirstOutput] getInst]
  if {![string match slice_clock_* [$pad getName]]} {
    utl::error FLW 962 "trunk_measure: $name is not driven from its trunk"
  }
  set pad_name [$pad getName]
  set pad_delay [expr {[get_property [get_pins $pad_name/Y] arrival_max_rise] \
    - [get_property [get_pins $pad_name/A] arrival_max_rise]}]
  set count [expr {-round($skew / $pad_delay)}]
  puts $plan "$name $count"
  puts [format "trunk_measure: %s flops %+.1f ps from the mean, last trunk buffer %.1f ps, %+d pads" \
    $name $skew $pad_delay $count]
}
close $plan
