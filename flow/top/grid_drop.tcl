# Top grid drop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# Estimate each slice's power
# The memories draw 3.5 mW for each node bank and 2.0 mW for each table,
# eight of each in a slice. The slice logic is scaled from the top's own
# cells at the same activity, for 23,000 cells a slice.
set memory_mw [expr {8 * 3.5 + 8 * 2.0}]
set slice_cells 23000
set top_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr top_cells
  }
}
set top_mw [expr {[lindex [sta::design_power [sta::find_scene slow]] 3] * 1e3}]
set logic_mw [expr {$top_mw / $top_cells * $slice_cells}]
set slice_mw [expr {$memory_mw + $logic_mw}]
puts [format "grid_drop: top logic %.1f mW in %d cells" $top_mw $top_cells]
puts [format "grid_drop: slice %.1f mW (memories %.1f, logic %.1f)" $slice_mw $memory_mw $logic_mw]
foreach slice [get_cells -filter "ref_name == fsr_slice" *] {
  set_pdnsim_inst_power -inst [get_full_name $slice] -power [expr {$slice_mw * 1e-3}]
}

# Solve each rail from the bump pads
# The pads are the nets' only pins, so they are the sources.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(REPORTS_DIR)/grid_drop_$net.csv
}
