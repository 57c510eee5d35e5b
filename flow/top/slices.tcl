# Slice placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set edge $::env(FSR_EDGE)
set spine $::env(FSR_SPINE)
set channel $::env(FSR_CHANNEL)

# Find the four slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fsr_slice"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_slice_(nw|ne|sw|se)$} $name -> corner]} {
    utl::error FLW 930 "slices: no corner in the slice name $name"
  }
  dict set slices $corner $inst
}
if {[dict size $slices] != 4} {
  utl::error FLW 931 "slices: expected four slices, found [dict keys $slices]"
}
set master [[dict get $slices nw] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]

# Place the columns about the spine
# The west slices are mirrored, so that every slice has its quad and
# control pins on the spine and its wave pins on the die edge.
set west $edge
set east [expr {$edge + $width + $spine}]
set south $edge
set north [expr {$edge + $height + $channel}]
foreach {corner x y orientation} [list \
    nw $west $north MY  sw $west $south MY \
    ne $east $north R0  se $east $south R0] {
  set inst [dict get $slices $corner]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "slices: u_slice_%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $corner $orientation \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

# Keep logic out of the channels
# A soft blockage still takes buffers, which the writeback hop between the
# north and south slice of a column may need for hold.
foreach column {w e} {
  set upper [[dict get $slices n$column] getBBox]
  set lower [[dict get $slices s$column] getBBox]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  $blockage setSoft
  puts [format "slices: channel %s is %.3f um wide" $column \
    [expr {([$upper yMin] - [$lower yMax]) / double($micron)}]]
}
