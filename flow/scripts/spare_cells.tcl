# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set radius [expr {$::env(FSR_SPARE_RADIUS) * $micron}]

source [file join [file dirname [info script]] spare_mix.tcl]
set group_width 0
set group_size 0
set mix_count {}
foreach {kind name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "spare_cells: no master $name"
  }
  set masters($kind) $master
  incr group_width [expr {$count * [$master getWidth]}]
  incr group_size $count
  dict set mix_count $kind $count
}

# Collect the logic cells
# With FSR_SPARE_SKIP_PORT_BUFFERS set, the buffers between the level's
# ports and its logic count towards the share but are not served by a group.
source [file join [file dirname [info script]] port_buffers.tcl]
set skip_ports [expr {[info exists ::env(FSR_SPARE_SKIP_PORT_BUFFERS)] && $::env(FSR_SPARE_SKIP_PORT_BUFFERS)}]
set port_set [dict create]
if {$skip_ports} {
  set port_set [port_buffers $block]
}
set logic {}
set cell_count 0
set port_buffers 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 951 "spare_cells: the block already holds [$inst getName]"
  }
  incr cell_count
  if {[dict exists $port_set [$inst getName]]} {
    incr port_buffers
    continue
  }
  set box [$inst getBBox]
  lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$skip_ports} {
  puts "spare_cells: $port_buffers port buffers left out"
}
set group_floor [expr {int(ceil($::env(FSR_SPARE_MIN_SHARE) * $cell_count / $group_size))}]
set group_ceiling [expr {int(floor($::env(FSR_SPARE_MAX_SHARE) * $cell_count / $group_size))}]
puts "spare_cells: $cell_count logic cells, groups of $group_size, $group_floor to $group_ceiling groups"

# Bin the cells on a 4 um grid
# Each bin counts its cells. On the top, points along the spine's centre
# line count too, since the south slices' inputs run there and the repair
# rounds add buffers along it after placement, and groups go between the
# spine's edges only. Beyond them, along the die's north edge, the port nets
# enter the spine, and a spare flop's clock wire there overflowed global
# routing.
set bin [expr {4 * $micron}]
array set weight {}
array set members {}
proc bin_cell {x y} {
  upvar weight weight members members bin bin
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  lappend members($key) $x $y
  set weight($key) [expr {[llength $members($key)] / 2}]
}
foreach {x y} $logic {
  bin_cell $x $y
}
set core [$block getCoreArea]
if {[info exists ::env(FSR_SPARE_SPINE)] && $::env(FSR_SPARE_SPINE)} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set west [expr {max($west, [$box xMax])}]
    } elseif {[$box xMin] >= $middle} {
      set east [expr {min($east, [$box xMin])}]
    }
  }
  set spine_x [expr {($west + $east) / 2}]
  set gap [expr {round($::env(FSR_SPARE_MACRO_GAP) * $micron)}]
  set ::spare_span_limits [list [expr {$west + $gap}] [expr {$east - $gap}]]
  puts [format "spare_cells: spine from %.1f to %.1f um" [expr {double($west) / $micron}] [expr {double($east) / $micron}]]
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $bin} {
    bin_cell $spine_x $y
  }
}

# List the bins within the radius of a bin
set reach [expr {int($radius / $bin)}]
set disk {}
for {set dx -$reach} {$dx <= $reach} {incr dx} {
  for {set dy -$reach} {$dy <= $reach} {incr dy} {
    if {hypot($dx, $dy) * $bin <= $radius} {
      lappend disk $dx $dy
    }
  }
}

# Find the free sites of each row
# Taps and other fixed cells are taken, and so is a gap around each macro,
# which leaves the pin gaps to the router and the top's clock trunks. Rows
# are kept by level (y over the row height), so that a level looks only at
# what overlaps it.
array set ::spare_level_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
  lappend ::spare_level_rows([expr {[$box yMin] / $row_height}]) [list $row [$box xMin] [$box xMax]]
}
set ::spare_row_height $row_height
set ::spare_site $site_width
set ::spare_micron $micron
array set ::spare_taken {}
proc take {x0 y0 x1 y1} {
  set height $::spare_row_height
  for {set level [expr {$y0 / $height}]} {$level <= ($y1 - 1) / $height} {incr level} {
    lappend ::spare_taken($level) [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin 0
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($::env(FSR_SPARE_MACRO_GAP) * $micron)}]
  }
  take [expr {max(0, [$box xMin] - $margin)}] [expr {max(0, [$box yMin] - $margin)}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of one level, as {x0 x1 row}
proc level_free {level} {
  if {![info exists ::spare_level_rows($level)]} {
    return {}
  }
  set spans {}
  if {[info exists ::spare_taken($level)]} {
    set spans [lsort -integer -index 0 $::spare_taken($level)]
  }
  set free {}
  foreach entry $::spare_level_rows($level) {
    lassign $entry row x0 x1
    set start $x0
    foreach span $spans {
      lassign $span a b
      if {$b <= $start || $a >= $x1} continue
      if {$a > $start} {
        lappend free [list $start $a $row]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1 $row]
    }
  }
  return $free
}

# Spread the mix over a number of rows
# Each cell goes to the row that is narrowest so far, widest cells first.
proc group_shape {cells rows} {
  set widths [lrepeat $rows 0]
  set layout [lrepeat $rows {}]
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set narrowest 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $narrowest]} {
        set narrowest $index
      }
    }
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $cell 1]}]
    set row_cells [lindex $layout $narrowest]
    lappend row_cells [lindex $cell 0]
    lset layout $narrowest $row_cells
  }
  return [list [tcl::mathfunc::max {*}$widths] $layout]
}

# Find the nearest free block of rows for a group
# The result is {left bottom_level rows width layout}.
proc group_spot {x y} {
  set height $::spare_row_height
  set site $::spare_site
  set best ""
  set best_cost 0
  set centre_level [expr {$y / $height}]
  set reach [expr {20 * $::spare_micron / $height}]
  foreach rows {1 2 3 4 6} {
    lassign $::spare_shapes($rows) width layout
    for {set bottom [expr {$centre_level - $reach}]} {$bottom <= $centre_level + $reach} {incr bottom} {
      set common [lmap span [level_free $bottom] {lrange $span 0 1}]
      for {set level [expr {$bottom + 1}]} {$level < $bottom + $rows} {incr level} {
        set next {}
        foreach span [level_free $level] {
          lassign $span c d
          foreach old $common {
            lassign $old a b
            if {max($a, $c) < min($b, $d)} {
              lappend next [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
            }
          }
        }
        set common $next
      }
      set middle_y [expr {$bottom * $height + $rows * $height / 2}]
      foreach span $common {
        lassign $span a b
        if {[info exists ::spare_span_limits]} {
          set a [expr {max($a, [lindex $::spare_span_limits 0])}]
          set b [expr {min($b, [lindex $::spare_span_limits 1])}]
        }
        set first [expr {(($a + $site - 1) / $site) * $site}]
        set last [expr {(($b - $width) / $site) * $site}]
        if {$last < $first} continue
        set left [expr {(($x - $width / 2) / $site) * $site}]
        set left [expr {min(max($left, $first), $last)}]
        set cost [expr {hypot($left + $width / 2 - $x, $middle_y - $y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $left $bottom $rows $width $layout]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Shapes of one group on one to six rows
set cells {}
foreach {kind name count} $spare_mix {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cells [list "$kind $copy" [$masters($kind) getWidth]]
  }
}
foreach rows {1 2 3 4 6} {
  set ::spare_shapes($rows) [group_shape $cells $rows]
}

set ::spare_disk $disk
set ::spare_bin $bin

# Take the cells within the radius of a placed group off their bins
proc cover_from {box} {
  upvar weight weight members members
  lassign $box x0 y0 x1 y1
  set bin $::spare_bin
  set radius $::spare_radius
  set gained 0
  for {set cx [expr {($x0 - $radius) / $bin}]} {$cx <= ($x1 + $radius) / $bin} {incr cx} {
    for {set cy [expr {($y0 - $radius) / $bin}]} {$cy <= ($y1 + $radius) / $bin} {incr cy} {
      set key "$cx,$cy"
      if {![info exists members($key)]} continue
      set left {}
      foreach {x y} $members($key) {
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {hypot($dx, $dy) > $radius} {
          lappend left $x $y
        }
      }
      incr gained [expr {$weight($key) - [llength $left] / 2}]
      if {[llength $left]} {
        set members($key) $left
        set weight($key) [expr {[llength $left] / 2}]
      } else {
        unset members($key)
        unset weight($key)
      }
    }
  }
  return $gained
}

proc add_group {x y} {
  upvar groups groups
  set spot [group_spot $x $y]
  if {$spot eq ""} {
    utl::error FLW 952 "spare_cells: no free rows near ([expr {$x / $::spare_micron}], [expr {$y / $::spare_micron}]) um"
  }
  lassign $spot left bottom rows width layout
  set height $::spare_row_height
  take $left [expr {$bottom * $height}] [expr {$left + $width}] [expr {($bottom + $rows) * $height}]
  lappend groups $spot
  return [list $left [expr {$bottom * $height}] [expr {$left + $width}] [expr {($bottom + $rows) * $height}]]
}

# Place groups until every cell is covered
# The first group serves the bin farthest from the core's centre, and each
# next one the uncovered bin nearest to a group so far. It goes where,
# within reach of that bin, it covers the most cells, so that groups grow
# outwards from what is covered, as along the port buffers by the edges.
set groups {}
array set all_cells [array get members]
set ::spare_radius $radius
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set near_disk {}
foreach {dx dy} $disk {
  if {hypot($dx, $dy) * $bin <= $radius - $bin} {
    lappend near_disk $dx $dy
  }
}
while {[array size weight]} {
  set far ""
  set far_distance 0
  foreach key [lsort [array names weight]] {
    lassign [split $key ,] cx cy
    set x [expr {$cx * $bin + $bin / 2}]
    set y [expr {$cy * $bin + $bin / 2}]
    if {[llength $groups] == 0} {
      set nearest [expr {-hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    } else {
      set nearest ""
      foreach group $groups {
        lassign $group left bottom rows width
        set distance [expr {hypot($left + $width / 2 - $x, $bottom * $row_height + $rows * $row_height / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$far eq "" || $nearest < $far_distance} {
      set far $key
      set far_distance $nearest
    }
  }
  lassign [split $far ,] fx fy
  set best $far
  set best_gain -1
  foreach {ex ey} $near_disk {
    set cx [expr {$fx + $ex}]
    set cy [expr {$fy + $ey}]
    set gain 0
    foreach {dx dy} $disk {
      set other "[expr {$cx + $dx}],[expr {$cy + $dy}]"
      if {[info exists weight($other)]} {
        incr gain $weight($other)
      }
    }
    if {$gain > $best_gain} {
      set best "$cx,$cy"
      set best_gain $gain
    }
  }
  lassign [split $best ,] cx cy
  set box [add_group [expr {$cx * $bin + $bin / 2}] [expr {$cy * $bin + $bin / 2}]]
  cover_from $box
  if {[info exists weight($far)]} {
    set box [add_group [expr {$fx * $bin + $bin / 2}] [expr {$fy * $bin + $bin / 2}]]
    if {[cover_from $box] == 0} {
      utl::error FLW 954 "spare_cells: no group covers bin $far"
    }
  }
}
puts "spare_cells: [llength $groups] groups cover every cell"

# Add groups at the cells farthest from any group, up to the floor
while {[llength $groups] < $group_floor} {
  set far ""
  set far_distance -1
  foreach key [lsort [array names all_cells]] {
    lassign [split $key ,] cx cy
    set x [expr {$cx * $bin + $bin / 2}]
    set y [expr {$cy * $bin + $bin / 2}]
    set nearest ""
    foreach group $groups {
      lassign $group left bottom rows width
      set distance [expr {hypot($left + $width / 2 - $x, $bottom * $row_height + $rows * $row_height / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $far_distance} {
      set far [list $x $y]
      set far_distance $nearest
    }
  }
  add_group {*}$far
}
if {[llength $groups] > $group_ceiling} {
  utl::error FLW 953 "spare_cells: [llength $groups] groups, more than $group_ceiling"
}

# Create each group, inputs tied low and outputs open
# The tie nets and every cell but the flops are dont_touch from here. The
# flops are left free until the clock tree is built, because the tree
# builder stops on a dont_touch sink.
# With FSR_SPARE_CLOCK empty the flops' clock pins stay open here, for a
# later step to connect.
set clock_net ""
if {$::env(FSR_SPARE_CLOCK) ne ""} {
  set clock_net [[$block findBTerm $::env(FSR_SPARE_CLOCK)] getNet]
}
set spare_nets {}
set spare_cells_made {}
set index 0
foreach group $groups {
  lassign $group left bottom rows width layout
  set prefix [format "spare_g%02d" $index]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set cells {}
  for {set row 0} {$row < $rows} {incr row} {
    set level [expr {$bottom + $row}]
    set y [expr {$level * $row_height}]
    set orient ""
    foreach span $::spare_level_rows($level) {
      lassign $span row_object x0 x1
      if {$x0 <= $left && $left < $x1} {
        set orient [$row_object getOrient]
      }
    }
    set x $left
    foreach cell [lindex $layout $row] {
      lassign $cell kind copy
      set inst_name "${prefix}_$kind"
      if {[dict get $mix_count $kind] > 1} {
        append inst_name "_$copy"
      }
      set inst [odb::dbInst_create $block $masters($kind) $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$masters($kind) getWidth]}]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* $master_name]} {
          $iterm connect $low
        }
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        if {$clock_net ne ""} {
          $iterm connect $clock_net
        }
      } else {
        $iterm connect $low
      }
    }
  }
  lappend spare_nets $low
  lappend spare_cells_made {*}$cells
  incr index
}

# Connect the supplies, then hold the groups
# global_connect passes over dont_touch cells, so it comes first.
global_connect
foreach inst $spare_cells_made {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Report the groups
set dbu_area [expr {double($micron) * $micron}]
set spare_cells [expr {[llength $groups] * $group_size}]
puts [format "spare_cells: %d groups, %d cells, %.2f%% of %d, %.1f um wide" [llength $groups] $spare_cells \
  [expr {100.0 * $spare_cells / ($cell_count + $spare_cells)}] [expr {$cell_count + $spare_cells}] \
  [expr {double($group_width) / $micron}]]
foreach group $groups {
  lassign $group left bottom rows width
  puts [format "spare_cells: group at (%.2f, %.2f) um, %d rows, %.2f um wide" [expr {double($left) / $micron}] \
    [expr {double($bottom * $row_height) / $micron}] $rows [expr {double($width) / $micron}]]
}
