# Timing after the clock tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the leaf buffers of the free-running register tree
# Leaves below the writeback clock gate are passed over, since a memory
# hung there would only be clocked while the bus is valid.
proc behind_clock_gate {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne [$inst getMaster] && [$iterm isClocked]} {
      if {![behind_clock_gate $inst]} {
        lappend leaves $inst
      }
      break
    }
  }
}

# Hang each memory on the register tree
# Each memory gets a clock buffer of its own beside the nearest leaf buffer,
# fed from that leaf's input. Its pins (25 fF each) would slow the flops of
# the leaf, and a buffer at the memory pins would drag the leaf's input net
# across the quadrant.
set memory_pins {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend memory_pins $inst_name $pin_name
}
set added 0
dict for {inst_name pin_names} $memory_pins {
  set memory [$block findInst $inst_name]
  lassign [[$memory findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_$added"]
  set net [odb::dbNet_create $block "memory_clock_net_$added"]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  foreach pin_name $pin_names {
    [$memory findITerm $pin_name] connect $net
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  lassign [$nearest getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "post_cts: $added memories hung on the register tree"

# Feed the clock gate's scan enable from the port buffer
# The gate is clocked high in the tree, well before the flops that the
# scan_en budget counts from, so its SE can't wait for the buffer tree that
# serves 2,800 flops.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  set enable_net [[[lindex $port_loads 0] getInst] getFirstOutput]
  set enable_net [$enable_net getNet]
} else {
  set enable_net $port_net
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set scan_pin [$inst findITerm SE]
  $scan_pin disconnect
  $scan_pin connect $enable_net
  puts "post_cts: [$inst getName] SE on [$enable_net getName]"
}
detailed_placement

# Read the budgets again, now against the built tree
# The flow drops SDC_FILE by this stage, so the path comes in FSR_SDC_FILE.
set ::clock_tree_built 1
source $::env(FSR_SDC_FILE)
estimate_parasitics -placement

# Hold the spare flops, then repair against the tree and legalize
source [file join [file dirname [info script]] spare_hold.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper -setup
repair_hold_cells $::env(HOLD_SLACK_MARGIN) $::env(FSR_HOLD_SETUP_KEEP)
detailed_placement
check_placement -verbose
