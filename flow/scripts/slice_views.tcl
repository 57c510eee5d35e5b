# Slice timing view and abstract

# Load one corner only
# With several corners in one session, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top.
set view_corner $::env(FSR_VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSR_VIEW_ODB)
puts "slice_views: [file tail $::env(FSR_VIEW_ODB)] at the $view_corner corner"

# Read the constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
set spef [file rootname $::env(FSR_VIEW_ODB)].spef
set routed [file exists $spef]
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
if {$routed} {
  read_spef $spef
  puts "slice_views: parasitics from [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "slice_views: parasitics estimated from global route"
} else {
  estimate_parasitics -placement
  puts "slice_views: parasitics estimated from placement"
}
read_sdc $::env(FSR_VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Give the clock port the slew that the top delivers
# Without it the view's arcs take an ideal edge at clk, and the top's hold
# repair saw up to 6.5 ps more hold at a slice input than flat timing did.
# The slew is measured on the routed top at this corner (flow/common.mk).
if {[info exists ::env(FSR_VIEW_CLOCK_SLEW)] && $::env(FSR_VIEW_CLOCK_SLEW) ne ""} {
  set_input_transition $::env(FSR_VIEW_CLOCK_SLEW) [get_ports clk]
  puts "slice_views: clk slew $::env(FSR_VIEW_CLOCK_SLEW) ps"
} else {
  utl::error FLW 965 "slice_views: FSR_VIEW_CLOCK_SLEW is not set for the $view_corner corner"
}

# Write the timing model
# The top adds its own source latency, so the model keeps only the slice's
# insertion delay.
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
set lib_file $::env(FSR_VIEW_DIR)/fsr_slice_$view_corner.lib
write_timing_model -scene $view_corner -library_name fsr_slice_$view_corner $lib_file
puts "slice_views: wrote $lib_file"

# Write the abstract once, from the slow session
# Supply pins stay on M6 as the grid made them, and every layer that the
# slice uses is blocked outside its pins.
if {$view_corner eq "slow"} {
  set lef_file $::env(FSR_VIEW_DIR)/fsr_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "slice_views: wrote $lef_file"
}
