# Routed timing in one mode and corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSR_TIMING_ODB)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach sdc $::env(FSR_TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the extracted wires
set corner $::env(CORNERS)
read_spef -corner $corner $::env(FSR_TIMING_SPEF)

# Report the worst slack and the total of the misses
set label "$::env(FSR_TIMING_LABEL) $::env(FSR_TIMING_MODE) $corner"
puts [format "metal_eco_timing: %s setup %.1f %.1f hold %.1f %.1f ps" $label \
  [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
  [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]

# Report the slack at each pin that the change list connects
foreach name $::env(FSR_TIMING_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 975 "metal_eco_timing: no pin $name"
  }
  puts [format "metal_eco_timing: %s pin %s setup %.1f hold %.1f ps" $label $name \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
