# Placed slice picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# List the outline, memories, cells and pins as boxes
set boxes [open $::env(IMAGE_PNG).boxes w]
proc write_box {channel kind box} {
  global micron
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
write_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[string match spare_g* [$inst getName]]} {
    set kind spare
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  write_box $boxes $kind [$inst getBBox]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      write_box $boxes pin $box
    }
  }
}
close $boxes

# Draw them
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] slice_image.py] \
  $::env(IMAGE_PNG).boxes $::env(IMAGE_PNG) $::env(IMAGE_WIDTH)
file delete $::env(IMAGE_PNG).boxes
