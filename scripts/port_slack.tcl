# Worst slack at each port of a block, timed alone against its own budgets
#
# A measurement for the budget table (scripts/budget_table.py): the block's
# final netlist with its extracted parasitics and the mode's constraint
# files, as its sign-off reads them, with propagated clocks. For each port
# bit it writes the worst setup and hold slack of the paths that start at
# an input or end at an output, and for an input the delay of its modelled
# driver and inner wire, which scripts/budget_derive.py takes off the flat
# arrival.

proc say {message} {
  puts "port_slack: $message"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

set status [catch {
  set corner [setting PORT_CORNER]
  set mode [setting PORT_MODE]
  set block [setting PORT_BLOCK]
  set out [setting PORT_OUT]
  file mkdir $out
  suppress_msg 1212
  # The clock gates' arcs carry a when condition that OpenSTA reads as
  # never true once ENA or SE is held at 1, as in flat_timing.tcl: run-time
  # copies without it are read instead.
  set copies $out/${corner}_$mode.liberty
  file mkdir $copies
  foreach path [setting PORT_LIBERTY] {
    need_file $path
    if {[string match *_SEQ_* $path]} {
      set source [open $path]
      set text [read $source]
      close $source
      regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
      set path $copies/[file tail $path]
      set copy [open $path w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $path
  }
  read_verilog [need_file [setting PORT_NETLIST]]
  link_design $block
  read_spef [need_file [setting PORT_SPEF]]
  set ::clock_tree_built 1
  foreach sdc [setting PORT_SDC] {
    source [need_file $sdc]
  }
  set_propagated_clock [all_clocks]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {![string is double -strict $setup] || abs($setup) > 1e20} {
    error "no timed path"
  }
  say [format "%s %s %s: worst setup slack %.1f ps, hold %.1f ps" $block $corner $mode $setup $hold]

  # Required times at every pin, not only at the endpoints
  sta::find_requireds

  set table $out/${corner}_$mode.ports
  set file [open $table w]
  puts $file "# corner mode port direction setup_ps hold_ps drive_max_ps drive_min_ps"
  set rows 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk VDD VSS}} continue
    set direction [get_property $port direction]
    # The paths are read at the port net's leaf loads for an input and at
    # its driver for an output, as flat_timing.tcl reads them; the port's
    # own vertex holds no required time. The port's net has its name.
    set ends {}
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        set leaf [$connected next]
        if {[$leaf is_hierarchical] || [$leaf is_top_level_port]} continue
        if {($direction eq "input" && [$leaf is_load]) || ($direction eq "output" && [$leaf is_driver])} {
          lappend ends $leaf
        }
      }
      $connected finish
    }
    # For an input, the drive is the time from the port's arrival, at the
    # input delay, to the worst path's arrival at the loads: the modelled
    # driving cell and the wire inside the block.
    set slacks {}
    set drives {}
    foreach side {max min} {
      set worst ""
      set arrival ""
      foreach vertex [concat {*}[lmap leaf $ends { $leaf vertices }]] {
        set path [sta::vertex_worst_slack_path $vertex $side]
        if {$path eq "NULL" || $path eq ""} continue
        set slack [$path slack]
        if {abs($slack) > 1e-3} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set arrival [$path arrival]
        }
      }
      lappend slacks [expr {$worst eq "" ? "untimed" : [format %.2f [expr {$worst * 1e12}]]}]
      set drive -
      if {$direction eq "input" && $worst ne ""} {
        set start [sta::vertex_worst_arrival_path [lindex [[sta::get_port_pin $port] vertices] 0] $side]
        if {$start eq "NULL" || $start eq ""} {
          error "$name has no arrival"
        }
        set drive [format %.2f [expr {($arrival - [$start arrival]) * 1e12}]]
      }
      lappend drives $drive
    }
    puts $file "$corner $mode $name $direction [join $slacks { }] [join $drives { }]"
    incr rows
  }
  close $file
  if {!$rows} {
    error "$block has no port"
  }
  say "$rows port slacks written to $table"
} message]

if {$status} {
  say "FAIL $message"
  exit 1
}
exit 0
