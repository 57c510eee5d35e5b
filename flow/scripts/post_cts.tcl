# Timing after the clock tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the leaf buffers of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne [$inst getMaster] && [$iterm isClocked]} {
      lappend leaves $inst
      break
    }
  }
}

# Hang each memory on the register tree
# Each memory gets a clock buffer of its own, fed from the input of the
# nearest leaf buffer, so that it is clocked with the flops around it and
# adds no load to their leaf.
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
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "post_cts: $added memories hung on the register tree"
detailed_placement

# Read the budgets again, now against the built tree
# The flow drops SDC_FILE by this stage, so the path comes in FSR_SDC_FILE.
set ::clock_tree_built 1
source $::env(FSR_SDC_FILE)
estimate_parasitics -placement

# Repair against the tree and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
