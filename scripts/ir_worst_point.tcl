# Worst static drop points and their rails

proc say {message} {
  puts "ir_worst_point: $message"
  flush stdout
  if {[info exists ::report]} {
    puts $::report $message
  }
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc number {value path line} {
  if {![string is double -strict $value]} {
    error "$path line $line not parsed: $value is not a number"
  }
  return $value
}

proc microns {dbu} {
  format %.3f [expr {double($dbu) / $::dbu}]
}

# Read the power of every instance
proc read_power {path} {
  set file [open [need_file $path]]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$path has the header '$header', not sign-off's power table"
  }
  set line 1
  while {[gets $file text] >= 0} {
    incr line
    set fields [split $text \t]
    if {[llength $fields] != 6} {
      error "$path line $line not parsed: [llength $fields] fields"
    }
    lassign $fields name cell
    set ::cell($name) $cell
    set ::watts($name) [number [lindex $fields 5] $path $line]
  }
  close $file
  if {$line == 1} {
    error "$path lists no instance"
  }
  return [expr {$line - 1}]
}

# Read one net's node voltages and keep the worst
proc read_voltages {net path} {
  set file [open [need_file $path]]
  set header [gets $file]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$path has the header '$header', not a voltage file of analyze_power_grid"
  }
  set nodes {}
  set worst ""
  set line 1
  while {[gets $file text] >= 0} {
    incr line
    set fields [split $text ,]
    if {[llength $fields] != 6} {
      error "$path line $line not parsed: [llength $fields] fields"
    }
    lassign $fields name terminal layer x y volts
    set name [string map {\\ {}} $name]
    if {![info exists ::watts($name)]} {
      error "$path line $line: $name is not in the power table"
    }
    foreach value [list $x $y $volts] {
      number $value $path $line
    }
    set node [list $name $layer [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}] $volts]
    lappend nodes $node
    set drop [expr {$net eq "VSS" ? $volts : -$volts}]
    if {$worst eq "" || $drop > $worst_drop} {
      set worst $node
      set worst_drop $drop
    }
  }
  close $file
  if {$worst eq ""} {
    error "$path holds no node"
  }
  set ::nodes($net) $nodes
  return $worst
}

# Read a figure from the net's log of analyze_power_grid
proc log_figure {path label} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  if {![regexp "$label\\s*:\\s*(\\S+) V" $text -> value]} {
    error "$path has no line '$label'"
  }
  return [number $value $path $label]
}

# Collect the net's rails, via stacks and straps
# A rail is an M1 shape, a stack lands on it with a via from M2 to M3, and
# the straps are the net's M5 and M6 shapes.
proc read_grid {net} {
  set block [ord::get_db_block]
  set net_object [$block findNet $net]
  if {$net_object eq "NULL"} {
    error "the database has no net $net"
  }
  set rails {}
  set vias {}
  set straps {}
  foreach wire [$net_object getSWires] {
    foreach shape [$wire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M1"} {
        lappend rails $box
      } elseif {$layer in {M5 M6}} {
        lappend straps [list $layer {*}$box]
      }
    }
  }
  if {![llength $rails] || ![llength $vias]} {
    error "net $net has no M1 rail or no via in the database"
  }
  set ::rails($net) $rails
  set ::vias($net) $vias
  set ::straps($net) $straps

  # Index the rails by height, with the stacks on each
  array set landing {}
  foreach via $vias {
    lassign $via bottom top x y
    if {$bottom eq "M2"} {
      lappend landing($y) $x
    }
  }
  array unset ::rail_index $net,*
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set stacks {}
    for {set y $y0} {$y <= $y1} {incr y} {
      if {![info exists landing($y)]} continue
      foreach x $landing($y) {
        if {$x0 <= $x && $x <= $x1} {
          lappend stacks $x
        }
      }
    }
    lappend ::rail_index($net,[expr {($y0 + $y1) / 2}]) [list $x0 $x1 [lsort -integer -unique $stacks]]
  }
}

# The rail under a node, as {x0 x1 stacks}
proc rail_at {net x y} {
  if {![info exists ::rail_index($net,$y)]} {
    return ""
  }
  foreach rail $::rail_index($net,$y) {
    lassign $rail x0 x1
    if {$x0 <= $x && $x <= $x1} {
      return $rail
    }
  }
  return ""
}

proc current_ua {name} {
  expr {$::watts($name) / $::supply * 1e6}
}

# Describe the worst point of one net
proc describe {net worst} {
  lassign $worst name layer x y volts
  set drop_mv [expr {($net eq "VSS" ? $volts : $::supply - $volts) * 1e3}]
  say [format "%s worst %.3f mV (%.3f%% of %.2f V) at %s (%s) node (%s, %s) um on %s" $net $drop_mv \
    [expr {$drop_mv / 10 / $::supply}] $::supply $name $::cell($name) [microns $x] [microns $y] $layer]
  set logged [expr {$::logged($net) * 1e3}]
  if {abs($logged - $drop_mv) > 0.006 + 0.005 * $logged} {
    error [format "%s: the voltage file's worst %.3f mV differs from the log's %.3f mV" $net $drop_mv $logged]
  }

  # Give the rail and its feeds
  set rail [rail_at $net $x $y]
  set radius [expr {round($::radius * $::dbu)}]
  if {$rail ne ""} {
    lassign $rail x0 x1 stacks
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {([$box yMin] == $y || [$box yMax] == $y) && [$box xMin] <= $x && $x <= [$box xMax]} {
        lappend rows [$row getName]
      }
    }
    say "$net rail at y [microns $y] um from x [microns $x0] to [microns $x1] um, rows [join $rows {, }]"
    set west ""
    set east ""
    foreach stack $stacks {
      if {$stack <= $x} {
        set west $stack
      } elseif {$east eq ""} {
        set east $stack
      }
    }
    set from [expr {$west eq "" ? $x0 : $west}]
    set to [expr {$east eq "" ? $x1 : $east}]
    say "$net via stacks on the rail at x [join [lmap stack $stacks {microns $stack}] {, }] um"
    if {$west eq "" || $east eq ""} {
      say [format "%s the point lies on a dead end, fed from the %s only: %s um of rail from x %s to %s um" $net \
        [expr {$west eq "" ? "east" : "west"}] [microns [expr {$to - $from}]] [microns $from] [microns $to]]
    } else {
      say "$net the point lies between the stacks at x [microns $west] and [microns $east] um"
    }

    # List the cells on the rail near the point, and the segment's load
    set segment 0.0
    set near {}
    foreach node $::nodes($net) {
      lassign $node other other_layer other_x other_y other_volts
      if {$other_y != $y || [rail_at $net $other_x $other_y] ne $rail} continue
      if {$from <= $other_x && $other_x <= $to} {
        set segment [expr {$segment + [current_ua $other]}]
      }
      if {abs($other_x - $x) <= $radius && $::watts($other) > 0} {
        lappend near [list $other $other_x $other_volts]
      }
    }
    say [format "%s the segment from x %s to %s um draws %.2f uA" $net [microns $from] [microns $to] $segment]
  } else {
    say "$net the point lies on no M1 rail of the net, so on a macro pin or a strap"
    set near {}
    foreach node $::nodes($net) {
      lassign $node other other_layer other_x other_y other_volts
      if {hypot($other_x - $x, $other_y - $y) <= $radius && $::watts($other) > 0} {
        lappend near [list $other $other_x $other_volts]
      }
    }
  }
  say "$net cells within $::radius um of the point with their current:"
  foreach entry [lsort -real -index 2 -decreasing $near] {
    lassign $entry other other_x other_volts
    if {$net eq "VDD"} {
      set other_volts [expr {$::supply - $other_volts}]
    }
    say [format "  %-44s %-22s x %8s um %8.2f uA %7.3f mV" $other $::cell($other) [microns $other_x] \
      [current_ua $other] [expr {$other_volts * 1e3}]]
  }

  # Give the nearest via stacks and straps
  foreach kind {M2 M4} {
    set best ""
    foreach via $::vias($net) {
      lassign $via bottom top via_x via_y
      if {$bottom ne $kind} continue
      set distance [expr {hypot($via_x - $x, $via_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $via
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "net $net has no via from $kind"
    }
    lassign $best bottom top via_x via_y
    say "$net nearest via $bottom to $top at ([microns $via_x], [microns $via_y]) um, [microns $best_distance] um away"
  }
  foreach layer {M5 M6} {
    set best ""
    foreach strap $::straps($net) {
      lassign $strap strap_layer sx0 sy0 sx1 sy1
      if {$strap_layer ne $layer} continue
      set distance [expr {hypot(max($sx0 - $x, 0, $x - $sx1), max($sy0 - $y, 0, $y - $sy1))}]
      if {$best eq "" || $distance < $best_distance} {
        set best $strap
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "net $net has no $layer strap"
    }
    lassign $best strap_layer sx0 sy0 sx1 sy1
    say "$net nearest $layer strap ([microns $sx0], [microns $sy0]) to ([microns $sx1], [microns $sy1]) um,\
      [microns $best_distance] um away"
  }
}

# Find the loaded dead ends of a net's rails
# A dead end is rail beyond the last via stack on it, fed from one side.
proc dead_ends {net} {
  set limit [expr {round($::stub * $::dbu)}]
  array set load {}
  array set peak {}
  foreach node $::nodes($net) {
    lassign $node name layer x y volts
    set rail [rail_at $net $x $y]
    if {$rail eq ""} continue
    lassign $rail x0 x1 stacks
    if {![llength $stacks]} {
      set key "$y $x0 $x1"
    } elseif {$x < [lindex $stacks 0] && [lindex $stacks 0] - $x0 > $limit} {
      set key "$y $x0 [lindex $stacks 0]"
    } elseif {$x > [lindex $stacks end] && $x1 - [lindex $stacks end] > $limit} {
      set key "$y [lindex $stacks end] $x1"
    } else {
      continue
    }
    if {![info exists load($key)]} {
      set load($key) 0.0
      set peak($key) 0.0
    }
    set load($key) [expr {$load($key) + [current_ua $name]}]
    set drop [expr {$net eq "VSS" ? $volts : $::supply - $volts}]
    set peak($key) [expr {max($peak($key), $drop)}]
  }
  set ends [lsort -real -decreasing -stride 2 -index 1 [array get load]]
  say "$net [expr {[llength $ends] / 2}] loaded dead ends longer than $::stub um, the most loaded:"
  foreach {key current} [lrange $ends 0 9] {
    lassign $key y x0 x1
    say [format "  y %8s um, x %8s to %8s um, %7.2f uA, worst %.3f mV" [microns $y] [microns $x0] [microns $x1] \
      $current [expr {$peak($key) * 1e3}]]
  }
}

set status [catch {
  set run [setting IR_RUN ""]
  set odb [setting IR_ODB [file join $run layout final.odb]]
  set ::radius [setting IR_RADIUS 3.0]
  set ::stub [setting IR_DEAD_END 2.0]
  if {[info exists ::env(IR_OUT)] && $::env(IR_OUT) ne ""} {
    set ::report [open $::env(IR_OUT) w]
  }
  say "run $run, database $odb"

  # Read the run's power and voltages
  # The voltage files are read before the database, so that a bad line
  # fails before the long read.
  set ::dbu 1000
  say "read [read_power [file join $run power instances.tsv]] instance powers"
  foreach net {VSS VDD} {
    set worst($net) [read_voltages $net [file join $run ir $net.voltage.csv]]
    say "read [llength $::nodes($net)] $net nodes"
    set ::logged($net) [log_figure [file join $run ir $net.log] "Worstcase IR drop"]
  }
  set ::supply [log_figure [file join $run ir VDD.log] "Supply voltage"]

  # Read the database the drop was computed on
  read_db [need_file $odb]
  set block [ord::get_db_block]
  if {[$block getDbUnitsPerMicron] != $::dbu} {
    error "the database has [$block getDbUnitsPerMicron] units a micron, $::dbu expected"
  }
  foreach net {VSS VDD} {
    read_grid $net
    say "$net: [llength $::rails($net)] rails, [llength $::vias($net)] vias, [llength $::straps($net)] straps"
    describe $net $worst($net)
    dead_ends $net
  }
} message]

if {$status} {
  say "FAIL $message"
  exit 1
}
say "done"
