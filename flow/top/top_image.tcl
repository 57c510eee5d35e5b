# Top picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# List the outline, slices, cells and pins as boxes
set boxes [open $::env(IMAGE_PNG).boxes w]
proc write_box {channel kind box} {
  global micron
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
write_box $boxes die [$block getDieArea]
set counts [dict create slice 0 cell 0 flop 0 clock 0 spare 0 spare_used 0]

# Tell a spare wired into the logic from one left tied
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match spare_g*_low [$net getName]]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind slice
  } elseif {[string match spare_g* [$inst getName]]} {
    set kind [expr {[spare_in_use $inst] ? "spare_used" : "spare"}]
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } elseif {[string match clkbuf* [$inst getName]] || [string match ICG* [$master getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  dict incr counts $kind
  write_box $boxes $kind [$inst getBBox]
}

# Add the clock wires once the top is routed
# IMAGE_PLACED draws a routed database as placed, without them.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [info exists ::env(IMAGE_PLACED)]} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        write_box $boxes clock_wire [$shape getBox]
      }
    }
  }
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
puts "top_image: $counts"

# Draw them
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] top_image.py] \
  $::env(IMAGE_PNG).boxes $::env(IMAGE_PNG) $::env(IMAGE_WIDTH)
file delete $::env(IMAGE_PNG).boxes
