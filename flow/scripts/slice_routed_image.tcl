# Routed slice picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# List the outline, memories, cells and pins as boxes
set boxes [open $::env(IMAGE_PNG).boxes w]
proc write_box {channel kind left bottom right top} {
  global micron
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {$left / $micron}] [expr {$bottom / $micron}] \
    [expr {$right / $micron}] [expr {$top / $micron}]]
}
set die [$block getDieArea]
write_box $boxes die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[string match spare_g* [$inst getName]]} {
    set kind spare
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match u_writeback.* [$inst getName]]} {
    set kind writeback
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  write_box $boxes $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  dict incr counts $kind
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      write_box $boxes pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# List the signal wires on M4 to M6
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5 M6}} continue
      write_box $boxes $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      dict incr counts $layer
    }
  }
}
close $boxes
puts "slice_routed_image: listed $counts"

# Draw them
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] slice_routed_image.py] \
  $::env(IMAGE_PNG).boxes $::env(IMAGE_PNG) $::env(IMAGE_WIDTH) >@ stdout 2>@ stderr
file delete $::env(IMAGE_PNG).boxes
