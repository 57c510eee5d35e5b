# Flat timing of the top and its slices

proc say {message} {
  puts "flat_timing: $message"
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

# Worst slack over the leaf pins that carry a port's paths
proc port_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set status [catch {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set stage [setting FLAT_STAGE final]
  set top [setting FLAT_TOP fsr_top]
  set block [setting FLAT_BLOCK fsr_slice]
  set copies [setting FLAT_COPIES 4]
  set root [setting FLAT_ROOT [file normalize [file dirname [info script]]/..]]
  # The mode's constraint files, in the order that sign-off reads them
  # (signoff/fsr_top.toml): the functional mode reads the file that holds
  # the scan enable idle first.
  set default_sdc [list $root/constraints/${top}_$mode.sdc]
  if {$mode eq "func"} {
    set default_sdc [linsert $default_sdc 0 $root/constraints/scan_en_idle.sdc]
  }
  set sdcs [lmap path [setting FLAT_SDC $default_sdc] { need_file $path }]
  set out [setting FLAT_OUT]
  set liberty_copies $out/${corner}_$mode.liberty
  file mkdir $out $liberty_copies
  say "$top with $copies copies of $block, mode $mode, corner $corner, $stage netlists"

  # Read the kit's Liberty for this corner
  # The clock gates' arcs carry a when condition that OpenSTA reads as
  # never true once ENA or SE is held at 1, which leaves every gated flop
  # untimed in shift mode. Run-time copies without it are read instead.
  suppress_msg 1212
  set libraries [setting FLAT_LIBERTY]
  foreach path $libraries {
    need_file $path
  }
  if {![string match *_${corner}_* [lindex $libraries 0]]} {
    error "FLAT_LIBERTY does not hold the $corner corner's files"
  }
  foreach path $libraries {
    if {[string match *_SEQ_* $path]} {
      set source [open $path]
      set text [read $source]
      close $source
      set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      set path $liberty_copies/[file tail $path]
      set copy [open $path w]
      puts -nonewline $copy $text
      close $copy
      say "[file tail $path]: $dropped clock gate conditions dropped"
    }
    read_liberty $path
  }
  foreach path [setting FLAT_MACRO_LIBERTY] {
    read_liberty [need_file $path]
  }

  # Link both levels
  read_verilog [need_file [setting FLAT_TOP_NETLIST]]
  read_verilog [need_file [setting FLAT_BLOCK_NETLIST]]
  link_design $top
  set instances [get_cells -filter "ref_name == $block" *]
  set names [lsort [lmap instance $instances { get_full_name $instance }]]
  if {[llength $names] != $copies} {
    error "$top holds [llength $names] copies of $block, $copies expected"
  }
  say "linked $top: [llength [get_cells -hierarchical *]] cells, $block as [join $names {, }]"

  # Read the parasitics
  read_spef [need_file [setting FLAT_TOP_SPEF]]
  set block_spef [need_file [setting FLAT_BLOCK_SPEF]]
  foreach name $names {
    read_spef -path $name $block_spef
    say "parasitics of $name from [file tail $block_spef]"
  }
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no driver count"
  }

  # Count unannotated drivers that have loads
  # Unused outputs of tie cells and memories carry no parasitics and are
  # left out.
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} {
      continue
    }
    set connected [[$pin net] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_hierarchical] && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  say "drivers without parasitics: $unannotated, of which [llength $loaded] have loads"
  if {[llength $loaded] > 0} {
    error "loaded nets without parasitics, first [lrange $loaded 0 4]"
  }

  # Apply the mode's constraints
  if {$stage eq "final"} {
    set ::clock_tree_built 1
  } elseif {$stage ne "placed"} {
    error "FLAT_STAGE is $stage, final or placed expected"
  }
  foreach sdc $sdcs {
    source $sdc
  }
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }
  # A probe may change the timing graph after the constraints (for
  # example make insertion-probe). The sign-off checks set none.
  if {[info exists ::env(FLAT_AFTER_SDC)] && $::env(FLAT_AFTER_SDC) ne ""} {
    say "probe [file tail $::env(FLAT_AFTER_SDC)] applied after the constraints"
    source [need_file $::env(FLAT_AFTER_SDC)]
  }
  say "constraints from [join [lmap sdc $sdcs { file tail $sdc }] {, }]: clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"

  # Report the worst paths
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e20 || abs($hold) > 1e20} {
    error "no timed path: worst setup slack $setup, hold $hold"
  }
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  set report $out/${corner}_$mode.rpt
  sta::with_output_to_variable checks {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  }
  set file [open $report w]
  puts $file $annotation
  puts $file $checks
  close $file
  say [format "worst setup slack %.1f ps, total %.1f ps" $setup $setup_total]
  say [format "worst hold slack %.1f ps, total %.1f ps" $hold $hold_total]
  say "paths written to $report"

  # Find each slice port's worst slack
  # A port's paths are those through the leaf loads of its flat net on
  # the far side: inside the copy for an input, outside it for an output.
  set table $out/${corner}_$mode.ports
  set file [open $table w]
  puts $file "# corner mode instance port direction setup_ps hold_ps"
  set rows 0
  foreach name $names {
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      set loads {}
      set net [$pin net]
      if {$net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set leaf [$connected next]
          if {[$leaf is_hierarchical] || ![$leaf is_load]} {
            continue
          }
          set inside [string match $name/* [get_full_name $leaf]]
          if {($direction eq "input") == $inside} {
            lappend loads $leaf
          }
        }
        $connected finish
      }
      set setup_port [port_slack $loads max]
      set hold_port [port_slack $loads min]
      if {$setup_port eq ""} {
        set setup_port untimed
      }
      if {$hold_port eq ""} {
        set hold_port untimed
      }
      puts $file "$corner $mode $name $port $direction $setup_port $hold_port"
      incr rows
    }
  }
  close $file
  say "$rows slice port slacks written to $table"

  # Arrival and required times at each slice pin, for the budget derivation
  # Each copy's times count from its own mean register clock arrival, as
  # the slice's port budgets do (at_mean_arrival in the sign-off command's
  # SDC library): the mean over the copy's flops and latches, each midway
  # between its early and late latency, memories left out. For an input
  # the times are those of the worst path at the pin's loads inside the
  # copy, for an output those at its driver inside the copy. Written only
  # where the constraints read that library; scripts/budget_derive.py
  # fails on a missing file.
  if {[namespace exists ::clock_arrival]} {
    sta::find_requireds
    set latencies [::clock_arrival::latencies]
    set times $out/${corner}_$mode.times
    set file [open $times w]
    puts $file "# corner mode instance pin direction side reference_ps arrival_ps required_ps"
    set rows 0
    foreach name $names {
      set sum 0.0
      set count 0
      foreach clock [dict keys $latencies] {
        dict for {pin corners} [dict get $latencies $clock] {
          if {![string match $name/* [get_full_name $pin]]} continue
          if {[string match fake* [get_property [$pin instance] ref_name]]} continue
          foreach {key seconds} $corners {
            set sum [expr {$sum + $seconds}]
            incr count
          }
        }
      }
      if {!$count} {
        error "no register clock arrival in $name"
      }
      set reference [expr {$sum / $count * 1e12}]
      foreach pin [get_pins $name/*] {
        set port [string range [get_full_name $pin] [string length $name/] end]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        set net [$pin net]
        if {$net eq "NULL"} continue
        set ends {}
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set leaf [$connected next]
          if {[$leaf is_hierarchical]} continue
          set inside [string match $name/* [get_full_name $leaf]]
          if {$direction eq "input" && $inside && [$leaf is_load]} {
            lappend ends $leaf
          } elseif {$direction eq "output" && $inside && [$leaf is_driver]} {
            lappend ends $leaf
          }
        }
        $connected finish
        foreach side {max min} {
          set worst ""
          foreach leaf $ends {
            foreach vertex [$leaf vertices] {
              set path [sta::vertex_worst_slack_path $vertex $side]
              if {$path eq "NULL" || $path eq ""} continue
              set slack [$path slack]
              if {abs($slack) > 1e-3} continue
              if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [$path arrival] [$path required]]
              }
            }
          }
          if {$worst eq ""} {
            puts $file "$corner $mode $name $port $direction $side [format %.2f $reference] untimed untimed"
          } else {
            lassign $worst slack arrival required
            puts $file [format "%s %s %s %s %s %s %.2f %.2f %.2f" $corner $mode $name $port $direction $side \
              $reference [expr {$arrival * 1e12 - $reference}] [expr {$required * 1e12 - $reference}]]
          }
          incr rows
        }
      }
      say [format "%s: mean register clock arrival %.1f ps over %d flops and latches" $name $reference $count]
    }
    close $file
    say "$rows slice pin times written to $times"
  } else {
    say "the constraints do not read the sign-off SDC library: no slice pin times written"
  }

  if {$setup < 0 || $hold < 0} {
    say [format "FAIL %s %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
    exit 1
  }
  say [format "PASS %s %s: setup %.1f ps, hold %.1f ps" $corner $mode $setup $hold]
} message]

if {$status} {
  say "FAIL $message"
  exit 1
}
exit 0
