# Top pin placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 0.048
set length 0.2

# Line up each wave and writeback pin with the slice pin on its net
# Waves of slices 0 and 2 leave on the west edge and of 1 and 3 on the
# east edge, level with the slice pins. Writeback enters on the north edge
# above each column and leaves on the south edge below it.
set placed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  switch -glob $name {
    wave0_* - wave2_* { set edge west }
    wave1_* - wave3_* { set edge east }
    wb_*_in* { set edge north }
    wb_*_out* { set edge south }
    default { continue }
  }
  set target ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fsr_slice"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 940 "pins: $name reaches no slice pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  switch $edge {
    west  { set location [list [expr {[$die xMin] / double($micron) + $length / 2}] $y] }
    east  { set location [list [expr {[$die xMax] / double($micron) - $length / 2}] $y] }
    north { set location [list $x [expr {[$die yMax] / double($micron) - $length / 2}]] }
    south { set location [list $x [expr {[$die yMin] / double($micron) + $length / 2}]] }
  }
  if {$edge in {west east}} {
    set layer $::env(IO_PLACER_H)
    set size [list $length 0.024]
  } else {
    set layer $::env(IO_PLACER_V)
    set size [list 0.024 $length]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
  incr placed
}
puts "pins: $placed wave and writeback pins placed level with the slice pins"

# Find the gap between the columns' north pins
set west_end [expr {[$die xMin] / double($micron)}]
set east_end [expr {[$die xMax] / double($micron)}]
set middle [expr {($west_end + $east_end) / 2}]
foreach port [$block getBTerms] {
  if {![string match wb_*_in* [$port getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  if {$x < $middle} {
    set west_end [expr {max($west_end, $x)}]
  } else {
    set east_end [expr {min($east_end, $x)}]
  }
}

# Gather the rest at the north end of the spine
# Clock, resets, scan, rasterizer and AXI4-Lite, about 500 pins, go in the
# gap on M5, where the flow's pin placer orders them by the placed logic.
set spine_pins {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend spine_pins [$port getName]
  }
}
set from [expr {$west_end + 1.0}]
set to [expr {$east_end - 1.0}]
set tracks [expr {int(($to - $from) / $pitch)}]
puts [format "pins: %d pins at the spine's north end, %.2f to %.2f um, %d tracks" \
  [llength $spine_pins] $from $to $tracks]
if {[llength $spine_pins] > $tracks} {
  utl::error FLW 941 "pins: the spine's north end has too few tracks"
}
set_io_pin_constraint -pin_names $spine_pins -region top:$from-$to
