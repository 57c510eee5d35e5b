# Timing repair round on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
set repairs $::env(FSR_ECO_REPAIR)
set stem [join $repairs _]

# Read the budgets against the built tree
set ::clock_tree_built 1
load_design 6_1_fill.odb $::env(FSR_ECO_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Free ports that the constraints hold
# The top frees test_mode, so that the paths through the reset bypass,
# which only the shift mode has, are repaired with the functional ones
# (scan_en is free in the flow's functional constraints already). The port
# itself is static in both modes, so its own hold paths are dropped.
if {[info exists ::env(FSR_ECO_FREE_PORTS)]} {
  foreach port [get_ports $::env(FSR_ECO_FREE_PORTS)] {
    unset_case_analysis $port
    set_false_path -hold -from $port
  }
}

# Read the level's own clock balance procedures
if {[info exists ::env(FSR_ECO_TRUNKS_TCL)]} {
  source $::env(FSR_ECO_TRUNKS_TCL)
}

# Record every net's pins and their places
# A swap between threshold voltages keeps the cell's layout and pins, so
# the net keeps its wires.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $master {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Take out the fillers and time on the global routes
remove_fillers
global_route -start_incremental

# Time the routed wires as extracted
# The repairs then see the loads that sign-off sees: on the global routes
# a routed top hid a 51 fF wire on a slice input and about 20 ps of hold.
# Nets that a repair changes are estimated from placement. From their
# global routes, repair_design stopped on a net whose route reached one of
# its two pins (RSZ-0074), though the net was routed.
if {[info exists ::env(FSR_ECO_SPEF)]} {
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/$::env(FSR_ECO_SPEF)
  est::set_parasitics_src placement
  puts "eco: parasitics from $::env(FSR_ECO_SPEF)"
} else {
  estimate_parasitics -global_routing
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Slew and capacitance are mended on the routed wires in the functional
# mode. Hold and removal are padded in the shift mode, which the flow does
# not see, since it times the functional mode only. Setup is repaired
# where the routed wires came out longer than the global routes.
source [file join [file dirname [info script]] worst_pins.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] recover_slack.tcl]
source [file join [file dirname [info script]] port_slews.tcl]
proc report_repairs {repairs} {
  report_worst_clock_slews
  report_worst_slews
  report_worst_caps
  foreach repair $repairs {
    if {$repair eq "trunks"} {
      report_slice_clocks
    } elseif {$repair in {design ports}} {
      report_check_types -max_slew -max_capacitance -violators
    } elseif {$repair eq "hold"} {
      report_worst_slice_input_hold
      report_worst_slack -min -digits 1
    } else {
      report_worst_slack -max -digits 1
      report_tns -digits 1
    }
  }
}
report_repairs $repairs
foreach repair $repairs {
  if {$repair eq "trunks"} {
    balance_slice_trunks
    if {[info exists ::env(FSR_ECO_SPEF)]} {
      est::set_parasitics_src placement
    }
  } elseif {$repair eq "ports"} {
    # Needs the extracted wires: it runs before any repair that sets the
    # parasitics back to estimates
    repair_port_slews $block $::env(FSR_ECO_PORT_SLEW) $::env(FSR_ECO_PORT_BUFFER)
  } elseif {$repair eq "design"} {
    set margin $::env(FSR_ECO_SLEW_MARGIN)
    repair_design -slew_margin $margin -cap_margin $margin
  } elseif {$repair eq "hold"} {
    repair_hold_cells $::env(FSR_ECO_HOLD_MARGIN) [expr {[info exists ::env(FSR_ECO_HOLD_SETUP_KEEP)] ? $::env(FSR_ECO_HOLD_SETUP_KEEP) : 0}]
  } elseif {$repair eq "recover"} {
    recover_slack $block $::env(RESULTS_DIR)/$::env(FSR_ECO_SDC) $::env(FSR_ECO_RECOVER_GUARD)
  } else {
    # FSR_ECO_SETUP_ARGS adds options to a round's setup repair: the top's
    # fifth round crashed (a segmentation fault in the resizer's slew
    # estimate after a buffer removal) on the rebudgeted slices' views, and
    # removes no buffer there.
    set extra {}
    if {[info exists ::env(FSR_ECO_SETUP_ARGS)]} {
      set extra $::env(FSR_ECO_SETUP_ARGS)
    }
    repair_timing -setup -setup_margin $::env(FSR_ECO_SETUP_MARGIN) -sequence $::hold_safe_setup_moves \
      -skip_pin_swap {*}$extra -verbose
  }
  # The recovery and the hold repair leave the parasitics on the global
  # routes, and the slew repair after them then stopped on a changed net
  # (RSZ-0074): after the slice's recovery, and after the hold repair of
  # the top's fifth round
  if {$repair in {recover hold} && [info exists ::env(FSR_ECO_SPEF)]} {
    est::set_parasitics_src placement
  }
}

# Place the new and resized cells only
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
  }
}
puts "eco: $moved cells new or resized"

# Cell area and hold buffers after the round
# A report only: it changes nothing in the database. The area counts the
# standard cells as sign-off's cell area does: no macros, taps or fillers.
set area 0.0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: cell area %.1f um2, %d hold buffers" [expr {$area / $dbu / $dbu}] $holds]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take up the wires of every net whose pins changed or moved
set after [net_pins $block]
set changed 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"

# Take up the nets of pins that the router found no access point for
# A try of this round that stopped with DRT-1231 named them
# (flow/scripts/eco_round.sh); the help of the sign-off command describes
# the stop and this cure.
if {[info exists ::env(FSR_ECO_ACCESS)] && [file exists $::env(FSR_ECO_ACCESS)]} {
  set access [open $::env(FSR_ECO_ACCESS)]
  foreach name [split [string trim [read $access]] \n] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 955 "eco: no net on the pin $name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
    puts "eco: the net of $name is routed again (no access point in an earlier try)"
  }
  close $access
}

# Route them globally
# The incremental global route reported congestion on the routed slice,
# which the full global route had not, and the detailed router then ended
# with no marker. Congestion is therefore allowed here, and the detailed
# router's markers decide.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_${stem}_congestion.rpt

# Route the new wires
# With nothing changed the database is left as it was, since a detailed
# route of the top takes ten minutes even with no net to route.
if {$changed == 0 && $moved == 0} {
  puts "eco: no change, the database is not written again"
  exit
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${stem}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {$changed > 0} {
  detailed_route {*}$route_args
  set markers [drt::detailed_route_num_drvs]
  puts "eco: $markers router markers left"
  if {$markers > 0} {
    utl::error FLW 952 "eco: $markers router markers are left"
  }
}
if {![design_is_routed]} {
  utl::error FLW 951 "eco: unrouted nets are left"
}

# Time the result on the new routes
estimate_parasitics -global_routing
report_repairs $repairs

# Fill the rows again and save
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
