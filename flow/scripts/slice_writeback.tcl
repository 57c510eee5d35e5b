# Writeback register in the middle band

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set keep_out [expr {round($::env(FSR_MACRO_HALO) * $micron)}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the band between the north and south memories
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $keep_out)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $keep_out)}]
  }
}

# Take the five rows at the centre of the band
# Four hold the flops and the fifth the clock gate.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - ($band_bottom + $band_top) / 2)}] $row]
  }
}
set rows [lmap entry [lrange [lsort -real -index 0 $rows] 0 4] {lindex $entry 1}]
if {[llength $rows] < 5} {
  utl::error FLW 940 "slice_writeback: the writeback band holds [llength $rows] rows"
}

# Mark the sites that taps and other fixed cells already hold
set site_width [[[lindex $rows 0] getSite] getWidth]
foreach row $rows {
  set taken($row) {}
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken($row) [list [$other xMin] [$other xMax]]
    }
  }
}

# Find the writeback flops from the bus
# Each wb_out bit is driven, through inverters and buffers, by its flop.
proc writeback_flop {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# Place each flop under its pair of bus pins, bit by bit over the four rows
# The first free site at or east of the pin takes the flop, which is then
# fixed so that placement keeps the register in the band.
set placed 0
set gates {}
foreach port [$block getBTerms] {
  if {![regexp {^wb_out\[(\d+)\]$} [$port getName] -> bit]} continue
  set flop [writeback_flop $port]
  if {$flop eq ""} {
    utl::error FLW 941 "slice_writeback: no register drives [$port getName]"
  }
  set pin_x [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] xMin]
  set row [lindex $rows [expr {$bit % 4}]]
  set row_box [$row getBBox]
  set width [[$flop getMaster] getWidth]
  set x [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $site_width) * $site_width}]
  set x [expr {min($x, [$row_box xMax] - $width)}]
  foreach span [lsort -integer -index 0 $taken($row)] {
    lassign $span from to
    if {$x + $width > $from && $x < $to} {
      set x [expr {[$row_box xMin] + (($to - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > [$row_box xMax]} {
    utl::error FLW 942 "slice_writeback: no room in the band for [$port getName]"
  }
  $flop setOrient [$row getOrient]
  $flop setLocation $x [$row_box yMin]
  $flop setPlacementStatus FIRM
  lappend taken($row) [list $x [expr {$x + $width}]]
  incr placed

  set clock_driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
    dict set gates [$clock_driver getInst] 1
  }
}

# Put the valid bit's clock gate at the middle of the band
# The gate drives the root of a subtree that spans the band, which an x1
# gate does with a 190 ps slew, so it takes the x4 of its Vt.
foreach gate [dict keys $gates] {
  set master_name [[$gate getMaster] getName]
  regsub {^ICGx\d+_} $master_name ICGx4_ strong_name
  $gate swapMaster [[ord::get_db] findMaster $strong_name]
  set row [lindex $rows 4]
  set row_box [$row getBBox]
  set width [[$gate getMaster] getWidth]
  set x [expr {[$row_box xMin] + (([$core xMin] + [$core xMax]) / 2 - [$row_box xMin]) / $site_width * $site_width}]
  foreach span [lsort -integer -index 0 $taken($row)] {
    lassign $span from to
    if {$x + $width > $from && $x < $to} {
      set x [expr {[$row_box xMin] + (($to - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > [$row_box xMax]} {
    utl::error FLW 943 "slice_writeback: no room in the band for [$gate getName]"
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  lappend taken($row) [list $x [expr {$x + $width}]]
}
puts [format "slice_writeback: %d flops and %d clock gates fixed in the band from %.2f to %.2f um" \
  $placed [dict size $gates] [expr {$band_bottom / double($micron)}] [expr {$band_top / double($micron)}]]
