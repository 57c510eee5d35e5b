# Hold at the slices' input pins, read through the slice views and flat
#
# A measurement, not a check: it writes each slice input pin's worst hold
# slack as the top reads it through the slice's timing view (GAP_SIDE=view)
# or as flat timing reads it over the pin's loads inside the slice
# (GAP_SIDE=flat). view_gap.py compares the two.
#
# The top's port budgets count from the register clock pin nearest the
# mean clock arrival (at_mean_arrival in the sign-off command's SDC
# library). Flat timing counts the slices' flops into that mean, so its
# reference pin, and every port budget with it, moves against the view
# session's. The view session writes the pin that it chose for each clock,
# and the flat session times its ports from the same pins, so that the two
# differ only in how the slice is modelled.

proc say {message} {
  puts "view_gap: $message"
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

proc worst_hold {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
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
  set side [setting GAP_SIDE]
  set out [setting GAP_OUT]
  set reference_file [setting GAP_REFERENCE]
  set block fsr_slice
  file mkdir $out
  if {$side ni {view flat}} {
    error "GAP_SIDE is $side, view or flat expected"
  }

  foreach path [setting GAP_LIBERTY] {
    read_liberty [need_file $path]
  }
  read_verilog [need_file [setting GAP_TOP_NETLIST]]
  if {$side eq "view"} {
    read_liberty [need_file [setting GAP_VIEW_LIBERTY]]
  } else {
    read_verilog [need_file [setting GAP_BLOCK_NETLIST]]
  }
  link_design fsr_top
  set names [lsort [lmap instance [get_cells -filter "ref_name == $block" *] { get_full_name $instance }]]
  if {[llength $names] != 4} {
    error "fsr_top holds [llength $names] copies of $block, 4 expected"
  }
  read_spef [need_file [setting GAP_TOP_SPEF]]
  if {$side eq "flat"} {
    foreach name $names {
      read_spef -path $name [need_file [setting GAP_BLOCK_SPEF]]
    }
  }

  # The mode's constraints
  # The flat session reads a run-time copy of the top SDC in which
  # at_mean_arrival returns the view session's reference pins.
  set sdcs [setting GAP_SDC]
  if {$side eq "flat"} {
    set references [dict create]
    set file [open [need_file $reference_file]]
    foreach line [split [read $file] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != 2} {
        error "unparsed line in $reference_file: $line"
      }
      dict set references {*}$line
    }
    close $file
    if {![dict size $references]} {
      error "$reference_file names no reference pin"
    }
    set copies {}
    set overridden 0
    foreach sdc $sdcs {
      set file [open [need_file $sdc]]
      set text [read $file]
      close $file
      set override {
rename at_mean_arrival at_mean_arrival_unused
proc at_mean_arrival {clock} {
  if {![dict exists $::view_gap_references $clock]} {
    error "view_gap: no reference pin for clock $clock"
  }
  set pin [get_pins [dict get $::view_gap_references $clock]]
  if {[llength $pin] != 1} {
    error "view_gap: reference pin of $clock not found"
  }
  return [list -clock $clock -reference_pin $pin]
}
}
      incr overridden [regsub -line {^source /opt/signoff/sdc\.tcl$} $text "&\n$override" text]
      set copy $out/flat_[file tail $sdc]
      set file [open $copy w]
      puts -nonewline $file $text
      close $file
      lappend copies $copy
    }
    if {!$overridden} {
      error "no constraint file sources the sign-off SDC library"
    }
    set ::view_gap_references $references
    set sdcs $copies
  }
  set ::clock_tree_built 1
  foreach sdc $sdcs {
    source [need_file $sdc]
  }
  set_propagated_clock [all_clocks]

  # The reference pins that the view session chose
  if {$side eq "view"} {
    set file [open $reference_file w]
    set count 0
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock label
      puts $file [list $clock $label]
      incr count
    }
    close $file
    if {!$count} {
      error "the constraints chose no reference pin"
    }
    say "$count reference pins written to $reference_file"
  } else {
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock label
      if {$label ne [dict get $::view_gap_references $clock]} {
        error "$clock counts from $label, not from the view session's pin"
      }
    }
    say "ports timed from the view session's reference pins"
  }

  # Each slice input pin's worst hold slack
  set table $out/$side.pins
  set file [open $table w]
  set rows 0
  foreach name $names {
    foreach pin [get_pins $name/*] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      # The view lists the supply pins as inputs; they carry no timing.
      if {$port in {clk VDD VSS} || [get_property $pin direction] ne "input"} {
        continue
      }
      if {$side eq "view"} {
        set slack [worst_hold [list $pin]]
      } else {
        set loads {}
        set net [$pin net]
        if {$net ne "NULL"} {
          set connected [$net connected_pin_iterator]
          while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_hierarchical] && [$leaf is_load] && [string match $name/* [get_full_name $leaf]]} {
              lappend loads $leaf
            }
          }
          $connected finish
        }
        set slack [worst_hold $loads]
      }
      if {$slack eq ""} {
        set slack untimed
      }
      puts $file "$name/$port $slack"
      incr rows
    }
  }
  close $file
  if {!$rows} {
    error "no slice input pin found"
  }
  say "$rows slice input pins written to $table"
} message]

if {$status} {
  say "FAIL $message"
  exit 1
}
exit 0
