# Metal-only ECO on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] changes.tcl]
source [file join [file dirname [info script]] guard.tcl]
set out $::env(FSR_ECO_OUT)

# Read the change list before any database
lassign [metal_eco::read_changes $::env(FSR_ECO_CHANGES)] changes refusals
foreach refusal $refusals {
  puts "metal_eco: $refusal"
}
if {[llength $refusals] > 0} {
  utl::error FLW 970 "metal_eco: the change list is refused, and nothing was applied"
}

# Read the routed base
read_db $::env(FSR_ECO_BASE_ODB)
set block [ord::get_db_block]
set base [metal_eco::instance_table $block]
metal_eco::write_instances $base $out/base_instances.txt [$block getDbUnitsPerMicron]
puts "metal_eco: base $::env(FSR_ECO_BASE_ODB), [dict size $base] instances, [llength [$block getNets]] nets"

# Check every change against the base, in the order of the list
# A pin must be disconnected before it is connected again, so that the
# list states each connection that it breaks.
set pin_nets [dict create]
set new_nets [dict create]
foreach change $changes {
  lassign $change number verb name terminal net_name
  if {$verb eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      lappend refusals "line $number refused: net $name exists already"
    }
    dict set new_nets $name $number
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend refusals "line $number refused: $verb names instance $name, which does not exist"
    continue
  }
  set iterm [$inst findITerm $terminal]
  if {$iterm eq "NULL"} {
    lappend refusals "line $number refused: instance $name ([[$inst getMaster] getName]) has no pin $terminal"
    continue
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    lappend refusals "line $number refused: $name/$terminal is a supply pin"
    continue
  }
  set pin "$name/$terminal"
  if {![dict exists $pin_nets $pin]} {
    set net [$iterm getNet]
    dict set pin_nets $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set current [dict get $pin_nets $pin]
  if {$verb eq "disconnect"} {
    if {$current eq ""} {
      lappend refusals "line $number refused: $pin is not connected"
    }
    dict set pin_nets $pin ""
    continue
  }
  if {$current ne ""} {
    lappend refusals "line $number refused: $pin is on net $current, so it must be disconnected first"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
    lappend refusals "line $number refused: net $net_name does not exist and is not declared by a net line"
  } elseif {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
    lappend refusals "line $number refused: net $net_name is a supply net"
  }
  dict set pin_nets $pin $net_name
}
foreach refusal $refusals {
  puts "metal_eco: $refusal"
}
if {[llength $refusals] > 0} {
  utl::error FLW 972 "metal_eco: [llength $refusals] changes are refused, and nothing was applied"
}

# Record each net's wire
# The router can take up the wires of untouched neighbours, so the nets
# routed again are found by comparing every net's set of wire shapes with
# the base afterwards, as sign-off's frozen check counts them. Lengths and
# entry counts alone miss a rerouted net that happens to keep them. The
# encoding is kept as well: the router writes some nets again with the same
# shapes in another order, or without a via's taper flag.
proc wire_signature {net paths path step} {
  set wire [$net getWire]
  set shapes {}
  set code {}
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
          set name [[$shape getTechLayer] getName]
        }
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend code [$wire getOpcode $index] [$wire getData $index]
    }
  }
  return [list [lsort -unique $shapes] $code]
}

proc wire_signatures {block} {
  set signatures [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [wire_signature $net $paths $path $step]
    }
  }
  return $signatures
}
set before [wire_signatures $block]

# Start an incremental global route with the level's settings
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Lift dont_touch from what the list names
# The spare groups and their tie nets are dont_touch, so that no repair
# uses them. The change lifts it for its own edits and sets it again after.
set held_insts {}
set held_nets {}
foreach change $changes {
  lassign $change number verb name terminal net_name
  if {$verb eq "net"} continue
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch] && $inst ni $held_insts} {
    lappend held_insts $inst
    $inst setDoNotTouch 0
  }
  foreach net [list [[$inst findITerm $terminal] getNet] [expr {$verb eq "connect" ? [$block findNet $net_name] : "NULL"}]] {
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $held_nets} {
      lappend held_nets $net
      $net setDoNotTouch 0
    }
  }
}
if {[llength $held_insts] || [llength $held_nets]} {
  puts "metal_eco: dont_touch lifted for the change on [llength $held_insts] instances and [llength $held_nets] nets"
}

# Apply the changes
set touched [dict create]
set pins {}
foreach change $changes {
  lassign $change number verb name terminal net_name
  if {$verb eq "net"} {
    odb::dbNet_create $block $name
    dict set touched $name 1
    puts "metal_eco: line $number: net $name created"
    continue
  }
  set iterm [[$block findInst $name] findITerm $terminal]
  if {$verb eq "disconnect"} {
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    $iterm disconnect
    puts "metal_eco: line $number: $name/$terminal disconnected from [$net getName]"
  } else {
    set net [$block findNet $net_name]
    $iterm connect $net
    dict set touched $net_name 1
    lappend pins "$name/$terminal"
    puts "metal_eco: line $number: $name/$terminal connected to $net_name"
  }
}
set channel [open $out/connected_pins.txt w]
puts $channel [join $pins \n]
close $channel
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Check the drivers of each changed net
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    puts "metal_eco: net $name has $drivers drivers"
    incr faults
  } elseif {$drivers == 0 && $loads > 0} {
    puts "metal_eco: net $name has $loads loads and no driver"
    incr faults
  } elseif {$loads == 0} {
    puts "metal_eco: note: net $name is left without loads"
  }
}
if {$faults > 0} {
  utl::error FLW 973 "metal_eco: $faults changed nets are driven wrongly, and nothing is routed"
}
metal_eco::check_instances $base $block "after the changes"

# Take up the wires of the changed nets
# A net whose pin had no access point in an earlier try is taken up too
# (flow/scripts/eco_round.sh names them).
set reroute [dict keys $touched]
if {[info exists ::env(FSR_ECO_ACCESS)] && [file exists $::env(FSR_ECO_ACCESS)]} {
  set access [open $::env(FSR_ECO_ACCESS)]
  foreach name [split [string trim [read $access]] \n] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 974 "metal_eco: no net on the pin $name"
    }
    lappend reroute [[$iterm getNet] getName]
    puts "metal_eco: the net of $name is routed again (no access point in an earlier try)"
  }
  close $access
}
foreach name [lsort -unique $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route them globally
# Congestion is allowed, as in the repair rounds: the incremental global
# route reports congestion on a routed level that the full one did not,
# and the detailed router's markers decide.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt

# Route them in detail
# The router finds spacing markers on the base wires of nets with a
# non-default rule (the clock tree's double spacing) and rips up those nets
# and their neighbours to repair them. Every net that is not routed again
# therefore routes with the default rule, the level's hook included, and
# gets the base's rule back after it. The router then writes such a net
# again with each path on the default rule, so a copy of its base wire is
# kept to be put back.
set kept_rules {}
foreach net [$block getNets] {
  if {[$net getName] in $reroute} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend kept_rules $net $rule
  }
}
source_step_tcl PRE DETAIL_ROUTE
set kept_wires [dict create]
foreach {net rule} $kept_rules {
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set kept_wires [$net getName] $copy
  }
}
puts "metal_eco: [expr {[llength $kept_rules] / 2}] untouched nets route with the default rule instead of their own"
set route_args [list -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set markers [drt::detailed_route_num_drvs]
puts "metal_eco: $markers router markers left"
if {$markers > 0} {
  utl::error FLW 976 "metal_eco: $markers router markers are left"
}
if {![design_is_routed]} {
  utl::error FLW 977 "metal_eco: unrouted nets are left"
}

# Give the untouched nets back their rules and base wires
# A base wire is put back only where the router left the net's shapes as
# they were.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set restored 0
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
  set name [$net getName]
  if {![dict exists $kept_wires $name]} continue
  set copy [dict get $kept_wires $name]
  set shapes [lindex [wire_signature $net $paths $path $step] 0]
  if {$shapes eq [lindex [dict get $before $name] 0]} {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
puts "metal_eco: $restored of [expr {[llength $kept_rules] / 2}] untouched nets with their own rule keep their base wire"
metal_eco::check_instances $base $block "after routing"

# List the nets routed again
set after [wire_signatures $block]
set by_change [lsort [dict keys $touched]]
set by_router {}
set rewritten {}
dict for {name signature} $after {
  if {[dict exists $touched $name]} continue
  if {![dict exists $before $name]} {
    lappend by_router $name
    continue
  }
  lassign [dict get $before $name] shapes code
  if {[lindex $signature 0] ne $shapes} {
    lappend by_router $name
  } elseif {[lindex $signature 1] ne $code} {
    lappend rewritten $name
  }
}
set channel [open $out/routed_nets.txt w]
foreach name $by_change {
  puts $channel "change $name"
}
foreach name [lsort $by_router] {
  puts $channel "router $name"
}
close $channel
puts "metal_eco: [llength $by_change] nets routed again for the changes: $by_change"
puts "metal_eco: [llength $by_router] other nets rerouted by the router: [lrange [lsort $by_router] 0 19]"
puts "metal_eco: [llength $rewritten] other nets written again with the same shapes: [lrange [lsort $rewritten] 0 19]"

# Save the result
set result [metal_eco::instance_table $block]
metal_eco::write_instances $result $out/eco_instances.txt [$block getDbUnitsPerMicron]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
