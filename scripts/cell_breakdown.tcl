# Hold-fix chains of one level, timed at one corner

proc say {message} {
  puts "cell_breakdown: $message"
  flush stdout
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

# Kind and master of a pin's owner: a port, or the instance's cell
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [list port port]
  }
  return [list pin [get_property [$pin instance] ref_name]]
}

# The worst path of one kind through a pin, as one line of fields
proc worst_through {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  return [list [get_full_name $start] {*}[owner $start] [get_full_name $finish] {*}[owner $finish] \
    [get_property $end slack] [get_property $finish slack_max]]
}

set status [catch {
  set level [setting BREAKDOWN_LEVEL]
  set corner [setting BREAKDOWN_CORNER]
  set pattern [setting BREAKDOWN_HOLD_PATTERN hold*]
  set out [setting BREAKDOWN_OUT]
  say "$level at $corner, hold cells $pattern"

  # Read the corner's Liberty and the level's netlist
  suppress_msg 1212
  foreach path [concat [setting BREAKDOWN_LIBERTY] [setting BREAKDOWN_MACRO_LIBERTY]] {
    read_liberty [need_file $path]
  }
  read_verilog [need_file [setting BREAKDOWN_NETLIST]]
  link_design $level
  read_spef [need_file [setting BREAKDOWN_SPEF]]
  say "linked $level: [llength [get_cells *]] cells, parasitics from [file tail $::env(BREAKDOWN_SPEF)]"

  # Apply the functional constraints as sign-off reads them
  set ::clock_tree_built 1
  foreach sdc [setting BREAKDOWN_SDC] {
    source [need_file $sdc]
  }
  set_propagated_clock [all_clocks]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  say [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

  set file [open $out w]
  puts $file [join [list worst $corner $setup $hold] \t]

  # Describe each hold cell: master, driver, loads and arc delays
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  set heads {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
      error "$name ([get_property $cell ref_name]) is not a one-input buffer"
    }
    set rise ""
    set fall ""
    foreach edge [get_timing_edges -from $input -to $output] {
      set rise [get_property $edge delay_min_rise]
      set fall [get_property $edge delay_min_fall]
    }
    if {$rise eq ""} {
      error "$name has no timing arc from [get_full_name $input]"
    }
    puts $file [join [list cell $name [get_property $cell ref_name] [lindex $rise 0] [lindex $fall 0] \
      [get_property $output slack_max] [get_property $output slack_min]] \t]

    # Record the driver and loads of the chain's nets
    set driven_by_hold 0
    set connected [[$input net] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_hierarchical] || ![$pin is_driver]} continue
      lassign [owner $pin] kind master
      puts $file [join [list driver $name [get_full_name $pin] $kind $master] \t]
      if {$kind eq "pin" && [string match $pattern [get_full_name [$pin instance]]]} {
        set driven_by_hold 1
      }
    }
    $connected finish
    set connected [[$output net] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_hierarchical] || ![$pin is_load]} continue
      puts $file [join [list load $name [get_full_name $pin] {*}[owner $pin]] \t]
    }
    $connected finish
    if {!$driven_by_hold} {
      lappend heads $cell $output
    }
  }
  say "[llength $cells] hold cells, [expr {[llength $heads] / 2}] chain heads"

  # Find the worst hold and setup path through each chain head
  set done 0
  foreach {cell output} $heads {
    set timed 0
    foreach side {min max} {
      set path [worst_through $output $side]
      if {[llength $path]} {
        puts $file [join [list path [get_full_name $cell] $side {*}$path] \t]
        set timed 1
      }
    }

    # Name the source of a chain that no path passes
    if {!$timed} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      foreach start [get_fanin -to $input -startpoints_only -flat -trace_arcs all] {
        set name [get_full_name $start]
        if {[llength [get_ports -quiet $name]]} {
          set kind {port port}
        } else {
          set kind [owner [get_pins $name]]
        }
        puts $file [join [list source [get_full_name $cell] $name {*}$kind] \t]
        break
      }
    }
    incr done
    if {$done % 200 == 0} {
      say "$done chain heads traced"
    }
  }
  close $file
  say "chains written to $out"
} message]

if {$status} {
  say "FAIL $message"
  exit 1
}
exit 0
