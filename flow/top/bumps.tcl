# Bump pads

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 40.0
set pad 16.0

# Make each rail's pads the pins of its net
# The bumps of one rail stand 40 um apart. Both rails share the columns,
# which run through the middle of each slice column, and alternate by row,
# 20 um apart. Sign-off takes each slice's current at the middle of its M6
# pins, so a pad of each rail sits on that line. Each pad is a pin made of
# the M9 straps of its rail under a 16 um square, so the grid is fed over
# the pad area and not at one point.
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fsr_slice"} {
    set box [$inst getBBox]
    lappend slice_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  }
}
set centre_x [tcl::mathfunc::min {*}$slice_x]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron}]
set low_x [expr {[$core xMin] / double($micron) + $pad / 2}]
set high_x [expr {[$core xMax] / double($micron) - $pad / 2}]
set low_y [expr {[$core yMin] / double($micron) + $pad / 2}]
set high_y [expr {[$core yMax] / double($micron) - $pad / 2}]
foreach {net_name shift} {VDD -0.5 VSS 0.0} {
  set net [$block findNet $net_name]
  set pin [odb::dbBTerm_create $net $net_name]
  $pin setIoType INOUT
  $pin setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pads 0
  set first_x [expr {$centre_x - ceil(($centre_x - $low_x) / $bump_pitch) * $bump_pitch}]
  set first_y [expr {$centre_y + $shift * $bump_pitch - ceil(($centre_y - $low_y) / $bump_pitch) * $bump_pitch}]
  for {set x $first_x} {$x <= $high_x} {set x [expr {$x + $bump_pitch}]} {
    if {$x < $low_x} continue
    for {set y $first_y} {$y <= $high_y} {set y [expr {$y + $bump_pitch}]} {
      if {$y < $low_y} continue
      set left [expr {round(($x - $pad / 2) * $micron)}]
      set right [expr {round(($x + $pad / 2) * $micron)}]
      set bottom [expr {round(($y - $pad / 2) * $micron)}]
      set top [expr {round(($y + $pad / 2) * $micron)}]
      set bpin [odb::dbBPin_create $pin]
      foreach strap [lsort -unique $straps] {
        lassign $strap strap_left strap_right
        if {$strap_left >= $left && $strap_right <= $right} {
          odb::dbBox_create $bpin $layer $strap_left $bottom $strap_right $top
        }
      }
      $bpin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "bumps: $pads pads on $net_name"
}
