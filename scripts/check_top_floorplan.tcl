# Top floorplan check

set block_master fsr_slice
set smallest_aspect 0.8
set largest_aspect 1.2
set widest_channel 12.0

set failures 0
proc fail {message} {
  global failures
  puts "check_top_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_top_floorplan: ok   $message"
}

set status [catch {
  # Read the placed top
  if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    if {![file isfile $::env(CHECK_ODB)]} {
      error "$::env(CHECK_ODB) not found"
    }
    read_db $::env(CHECK_ODB)
    set source $::env(CHECK_ODB)
  } elseif {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
  } else {
    error "set CHECK_ODB, or CHECK_DEF and CHECK_LEFS"
  }
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  puts "check_top_floorplan: [$block getName] from $source"

  # Find the slice copies
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      lappend copies $inst
    }
  }
  if {[llength $copies] != 4} {
    error "[llength $copies] instances of $block_master, 4 expected"
  }

  # Check the slice outline
  set master [[lindex $copies 0] getMaster]
  set width [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  set aspect [expr {$width / $height}]
  set outline [format "%.3f x %.3f um, aspect %.3f" $width $height $aspect]
  if {$aspect < $smallest_aspect || $aspect > $largest_aspect} {
    fail "slice outline $outline, $smallest_aspect to $largest_aspect expected"
  } else {
    pass "slice outline $outline"
  }

  # Sort the copies into columns and rows by position
  set boxes {}
  foreach inst $copies {
    set box [$inst getBBox]
    set centre_x [expr {[$box xMin] + [$box xMax]}]
    set centre_y [expr {[$box yMin] + [$box yMax]}]
    lappend boxes [list $inst $centre_x $centre_y]
  }
  set by_x [lsort -integer -index 1 $boxes]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 1]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x 2 3]]
  set places [list nw [lindex $west 0 0] sw [lindex $west 1 0] ne [lindex $east 0 0] se [lindex $east 1 0]]

  # Check names, status and orientation
  foreach {place inst} $places {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set where [format "(%.3f, %.3f) %s" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] $orient]
    if {$name ne "u_slice_$place"} {
      fail "$name sits in the $place place at $where"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus]"
    }
    set expected [expr {[string index $place 1] eq "w" ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "$name at $where, $expected expected"
    } else {
      pass "$name at $where"
    }
  }

  # Check the channel in each column
  foreach {north south} [list [dict get $places nw] [dict get $places sw] [dict get $places ne] [dict get $places se]] {
    set gap [expr {([[$north getBBox] yMin] - [[$south getBBox] yMax]) / $micron}]
    set label "channel between [$north getName] and [$south getName]"
    if {$gap < 0 || $gap > $widest_channel} {
      fail [format "%s is %.3f um, 0 to %.1f expected" $label $gap $widest_channel]
    } else {
      pass [format "%s is %.3f um" $label $gap]
    }
  }

  # Check that the columns stay apart
  foreach {west_copy east_copy} [list [dict get $places nw] [dict get $places ne] [dict get $places sw] [dict get $places se]] {
    set spine [expr {([[$east_copy getBBox] xMin] - [[$west_copy getBBox] xMax]) / $micron}]
    if {$spine <= 0} {
      fail [format "%s and %s overlap by %.3f um" [$west_copy getName] [$east_copy getName] [expr {-$spine}]]
    } else {
      pass [format "spine between %s and %s is %.3f um" [$west_copy getName] [$east_copy getName] $spine]
    }
  }
} message]

if {$status} {
  puts "check_top_floorplan: FAIL $message"
  exit 1
}
if {$failures} {
  puts "check_top_floorplan: FAIL $failures findings"
  exit 1
}
puts "check_top_floorplan: PASS"
exit 0
