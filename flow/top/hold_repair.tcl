# Top hold repair at the fast corner

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Check that one corner is loaded
set corners [sta::scenes]
if {[llength $corners] != 1} {
  utl::error FLW 960 "hold_repair: [llength $corners] corners are loaded, expected the fast one alone"
}

# Pad the hold misses
report_worst_slack -min -digits 1
source [file join [file dirname [info script]] .. scripts hold_cells.tcl]
repair_hold_cells $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
