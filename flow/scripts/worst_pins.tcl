# Worst slews and clock pin slews of a timed level

# The count of pins to list
proc worst_pins_count {} {
  if {[info exists ::env(FSR_WORST_PINS)] && $::env(FSR_WORST_PINS) ne ""} {
    return $::env(FSR_WORST_PINS)
  }
  return 10
}

# Print the first rows of a list of {value name ...} sorted worst first
proc print_worst {title rows format} {
  puts "worst_pins: $title"
  set count 0
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [format "worst_pins:   $format" {*}$row]
    if {[incr count] >= [worst_pins_count]} break
  }
  if {$count == 0} {
    utl::error FLW 970 "worst_pins: no pin found for '$title'"
  }
}

# Slew at every register clock pin and at every hardened block's clk pin
proc report_worst_clock_slews {} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fsr_slice"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    lappend rows [list $slew [get_full_name $pin]]
  }
  foreach cell [get_cells -quiet -filter "ref_name == fsr_slice" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  print_worst "[llength $rows] register and slice clock pins, worst slew (ps)" $rows "%7.1f  %s"
}

# Slew at every load pin of a signal net, with the net's driver
proc report_worst_slews {} {
  set block [ord::get_db_block]
  set rows {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $name
        set master [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $name
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set worst 0.0
    set worst_pin ""
    foreach name $loads {
      set pin [get_pins -quiet [string map {\\ {}} $name]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    if {$worst_pin ne ""} {
      lappend rows [list $worst $worst_pin $driver $master]
    }
  }
  print_worst "signal load pins, worst slew (ps), with the driver" $rows "%7.1f  %s  from %s (%s)"
}

# Total capacitance on each signal net's driver, in fF
proc report_worst_caps {} {
  set block [ord::get_db_block]
  set scene [lindex [sta::scenes] 0]
  set rows {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        break
      }
    }
    if {$driver eq ""} continue
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    if {$sta_net eq ""} continue
    set cap [expr {[$sta_net capacitance $scene max] * 1e15}]
    lappend rows [list $cap $driver $master [$net getName]]
  }
  print_worst "signal nets, capacitance on the driver (fF)" $rows "%7.1f  %s (%s), net %s"
}

# Hold slack at each input pin of a hardened slice
proc report_worst_slice_input_hold {} {
  set rows {}
  foreach cell [get_cells -quiet -filter "ref_name == fsr_slice" *] {
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $pin direction] ne "input"} continue
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      lappend rows [list [expr {-$slack}] [get_full_name $pin]]
    }
  }
  if {[llength $rows] == 0} return
  puts "worst_pins: slice input pins, worst hold slack (ps)"
  set count 0
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [format "worst_pins:   %7.1f  %s" [expr {-[lindex $row 0]}] [lindex $row 1]]
    if {[incr count] >= [worst_pins_count]} break
  }
}
