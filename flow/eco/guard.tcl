# Instance guard of a metal-only ECO

# Give each instance's master, location and orientation
proc metal_eco::instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# Write an instance list for the base-layer check
proc metal_eco::write_instances {table path units} {
  set channel [open $path w]
  puts $channel "# name master x y orientation, $units database units per um"
  foreach name [lsort [dict keys $table]] {
    puts $channel "$name [dict get $table $name]"
  }
  close $channel
}

# Stop when any instance differs from the base
proc metal_eco::check_instances {base block step} {
  set now [instance_table $block]
  set differences {}
  dict for {name entry} $base {
    if {![dict exists $now $name]} {
      lappend differences "$name ([lindex $entry 0]) is gone"
    } elseif {[dict get $now $name] ne $entry} {
      lappend differences "$name was [join $entry { }], is [join [dict get $now $name] { }]"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $base $name]} {
      lappend differences "$name ([lindex $entry 0]) is new"
    }
  }
  if {[llength $differences] > 0} {
    foreach difference [lrange $differences 0 19] {
      puts "metal_eco: guard: $difference"
    }
    utl::error FLW 971 "metal_eco: guard: [llength $differences] instances differ from the base $step"
  }
  puts "metal_eco: guard: all [dict size $now] instances keep their master, location and orientation $step"
}
