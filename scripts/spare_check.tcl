# Spare cell count and spread

set level $::env(SPARE_LEVEL)
set share_low 1.0
set share_high 2.0
set reach_limit 30.0
set failures {}

proc say {message} {
  puts "spare_check: $message"
}

if {![file exists $::env(SPARE_ODB)]} {
  say "FAIL $level: no database $::env(SPARE_ODB)"
  exit 1
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(SPARE_MIX)
say "$level: [$block getName] from $::env(SPARE_ODB)"

# Sort the standard cells into logic and spares
# Fill, taps and memories are left out. A spare is unused while each input
# is on its group's tie net (a flop's clock on the clock) and each output
# is open, the tie cell's aside.
# Port buffers are the buffers between the level's ports and its logic
# (flow/scripts/port_buffers.tcl). They count in the share, and their
# distance to a group is reported, but the spread limit holds for the logic
# cells only.
source [file join [file dirname $::env(SPARE_MIX)] port_buffers.tcl]
set port_set [port_buffers $block]
set logic {}
set ports {}
set spare_count 0
set spare_area 0.0
array set group_cells {}
array set group_box {}
set in_use {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {^spare_g(\d+)_([a-z0-9]+?)(_\d+)?$} $name -> group kind copy]} {
    if {[dict exists $port_set $name]} {
      lappend ports $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend logic $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    continue
  }
  incr spare_count
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  lappend group_cells($group) [list $kind [$master getName]]
  if {[info exists group_box($group)]} {
    lassign $group_box($group) x0 y0 x1 y1
    set group_box($group) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set group_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set used 0
  if {![$inst isFixed]} {
    set used 1
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$kind eq "tielo"} {
        if {$net eq "NULL" || [$net getName] ne "spare_g${group}_low"} {
          set used 1
        }
      } elseif {$net ne "NULL"} {
        set used 1
      }
    } elseif {[$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || [string match spare_* [$net getName]]} {
        set used 1
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_g${group}_low"} {
      set used 1
    }
  }
  if {$used} {
    lappend in_use $name
  }
}

# Check each group against the mix
set expected {}
foreach {kind name count} $spare_mix {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend expected [list $kind $name]
  }
}
set expected [lsort $expected]
set complete {}
set reported 0
foreach group [lsort [array names group_cells]] {
  set unused_cells {}
  foreach cell $group_cells($group) {
    lappend unused_cells $cell
  }
  set busy [lsearch -all -inline -regexp $in_use "^spare_g${group}_"]
  if {[lsort $group_cells($group)] ne $expected} {
    if {[incr reported] <= 5} {
      say "group $group does not hold the mix: [lsort $group_cells($group)]"
    }
  } elseif {[llength $busy]} {
    say "group $group is in use: $busy"
  } else {
    lappend complete $group
  }
}
set group_count [llength [array names group_cells]]
say "$level: $group_count groups, [llength $complete] complete, [llength $in_use] spare cells in use"
say "$level: [expr {$spare_count - [llength $in_use]}] spare cells unused"
if {[llength $complete] == 0} {
  lappend failures "no complete group"
}

# Count the share
set logic_count [expr {([llength $logic] + [llength $ports]) / 3}]
set share [expr {$logic_count + $spare_count > 0 ? 100.0 * $spare_count / ($logic_count + $spare_count) : 0.0}]
say [format "%s: %d spare cells in %d standard cells, %.2f%%, %.1f um2" $level $spare_count \
  [expr {$logic_count + $spare_count}] $share $spare_area]
if {$share < $share_low || $share > $share_high} {
  lappend failures [format "share %.2f%% outside %.0f to %.0f%%" $share $share_low $share_high]
}

# Find the cells farthest from a complete group
proc farthest_from {cells complete} {
  upvar group_box group_box micron micron
  set farthest 0.0
  set farthest_cell ""
  foreach {name x y} $cells {
    set nearest ""
    foreach group $complete {
      lassign $group_box($group) x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set distance [expr {hypot($dx, $dy) / $micron}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [format "%s at (%.1f, %.1f) um" $name [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  return [list $farthest $farthest_cell]
}
lassign [farthest_from $logic $complete] farthest farthest_cell
say [format "%s: farthest logic cell %.1f um from a complete group, %s" $level $farthest $farthest_cell]
lassign [farthest_from $ports $complete] port_farthest port_cell
say [format "%s: %d port buffers, the farthest %.1f um from a complete group, %s" $level \
  [expr {[llength $ports] / 3}] $port_farthest $port_cell]
if {$farthest > $reach_limit} {
  lappend failures [format "a logic cell %.1f um from a complete group, more than %.0f" $farthest $reach_limit]
}
if {$logic_count == 0} {
  lappend failures "no logic cell"
}

# Write the groups for the hand-off list
if {[info exists ::env(SPARE_LIST)]} {
  set out [open $::env(SPARE_LIST) w]
  puts $out "# Spare groups of $level, written by scripts/spare_check.tcl from the final database"
  puts $out "group,x_um,y_um,width_um,height_um,cells,state"
  foreach group [lsort [array names group_cells]] {
    lassign $group_box($group) x0 y0 x1 y1
    set state [expr {$group in $complete ? "unused" : ([llength [lsearch -all -regexp $in_use "^spare_g${group}_"]] ? "in use" : "incomplete")}]
    puts $out [format "spare_g%s,%.3f,%.3f,%.3f,%.3f,%d,%s" $group [expr {double($x0) / $micron}] \
      [expr {double($y0) / $micron}] [expr {double($x1 - $x0) / $micron}] [expr {double($y1 - $y0) / $micron}] \
      [llength $group_cells($group)] $state]
  }
  close $out
}

# Report a level whose spares a revision uses without holding it
# A metal revision takes spares out of their groups, so its level is
# listed against the limits and not failed on them.
if {[info exists ::env(SPARE_HOLD)] && $::env(SPARE_HOLD) eq "0"} {
  if {[llength $in_use] == 0} {
    say "FAIL $level: no spare cell in use, so this is not a revised level"
    exit 1
  }
  if {[llength $failures]} {
    say "$level: not held, with spares in use: [join $failures {, }]"
  }
  say "REPORT $level"
  exit 0
}
if {[llength $failures]} {
  say "FAIL $level: [join $failures {, }]"
  exit 1
}
say "PASS $level"
