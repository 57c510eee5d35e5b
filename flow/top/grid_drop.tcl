# Top grid drop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rebuild the grid from a trial script
# A trial replaces the placed grid and its bump pins, so that a grid can
# be judged on the placed top without a new floorplan.
if {[info exists ::env(FSR_GRID_TCL)] && $::env(FSR_GRID_TCL) ne ""} {
  pdngen -ripup
  pdngen -reset
  foreach net_name {VDD VSS} {
    set port [$block findBTerm $net_name]
    if {$port ne "NULL"} {
      odb::dbBTerm_destroy $port
    }
  }
  source $::env(FSR_GRID_TCL)
  pdngen
  if {[info exists ::env(FSR_BUMPS_TCL)]} {
    source $::env(FSR_BUMPS_TCL)
  } else {
    source [file join [file dirname [info script]] bumps.tcl]
  }
  puts "grid_drop: grid rebuilt from $::env(FSR_GRID_TCL)"
  write_db $::env(RESULTS_DIR)/3_place_[file rootname [file tail $::env(FSR_GRID_TCL)]].odb
}

# Take the sheet and via resistances of the sign-off drop analysis
# These are the platform's RC values as ohms a square and ohms a cut, with
# M8 and M9 taken like M7, as the sign-off run's drop analysis states them.
# The solver reads them from set_layer_rc, in kohms a micron at minimum
# width, where one is set, and from the technology otherwise.
set resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# Make chosen layers ideal or scale them
# Setting a layer to almost no resistance shows its share of the drop.
set ideal [expr {[info exists ::env(FSR_GRID_IDEAL)] ? $::env(FSR_GRID_IDEAL) : ""}]
set scaled [expr {[info exists ::env(FSR_GRID_SCALE)] ? $::env(FSR_GRID_SCALE) : ""}]
set micron [$block getDbUnitsPerMicron]
dict for {layer ohms} $resistance {
  if {$layer in $ideal} {
    set ohms 1e-4
  }
  if {[dict exists $scaled $layer]} {
    set ohms [expr {$ohms * [dict get $scaled $layer]}]
  }
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance $ohms
  if {[$tech_layer getType] eq "CUT"} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1e3}]
  } else {
    set_layer_rc -layer $layer -resistance [expr {$ohms / ([$tech_layer getWidth] / double($micron)) / 1e3}]
  }
}
if {$ideal ne "" || $scaled ne ""} {
  puts "grid_drop: ideal layers {$ideal}, scaled layers {$scaled}"
}
estimate_parasitics -placement

# Load each slice with its sign-off power
# The slice's sign-off run gives its power with the memory power of the
# specification added.
set slice_mw $::env(FSR_SLICE_MW)
foreach slice [get_cells -filter "ref_name == fsr_slice" *] {
  set_pdnsim_inst_power -inst [get_full_name $slice] -power [expr {$slice_mw * 1e-3}]
}
set top_mw [expr {[lindex [sta::design_power [sta::find_scene slow]] 3] * 1e3}]
puts [format "grid_drop: slice %.2f mW each, top logic %.1f mW" $slice_mw $top_mw]

# Solve each rail from the bump pads
# The pads are the nets' only pins, so they are the sources.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set stem [expr {[info exists ::env(FSR_GRID_STEM)] ? $::env(FSR_GRID_STEM) : "grid_drop"}]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(REPORTS_DIR)/${stem}_$net.csv \
    -enable_em -em_outfile $::env(REPORTS_DIR)/${stem}_$net.current.csv
}
