# Slice clock balance

# Read the insertion delay of the slice view
# The view is the slow one unless the session has the fast corner alone.
# write_timing_model puts the earliest and the latest flop of the slice's own
# tree into the min_ and max_clock_tree_path arcs of its clk pin, and the
# slice's budgets count from about midway. A view written before the slice
# has a tree gives a meaningless figure there, so FSR_SLICE_INSERTION can
# set the delay instead.
proc slice_insertion {} {
  if {[info exists ::env(FSR_SLICE_INSERTION)] && $::env(FSR_SLICE_INSERTION) ne ""} {
    return $::env(FSR_SLICE_INSERTION)
  }
  set libraries [expr {$::env(CORNERS) eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
  set liberty [lindex [lsearch -all -inline $libraries *fsr_slice*] 0]
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    if {![regexp "${kind}_clock_tree_path;\[^\}\]*?cell_rise\[^\}\]*?values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> delay]} {
      utl::error FLW 951 "slice_clocks: $liberty has no ${kind}_clock_tree_path arc"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Average a clock's arrival over the top's own registers
proc register_mean {{clock clk}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fsr_slice"} continue
    if {[string match spare_g* [get_full_name [get_cells -of_objects $pin]]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

proc slice_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

# Compare each slice's flops with the top's registers
# A slice's flops are clocked at the arrival on its clk pin plus its own
# insertion delay, and its port budgets count from there.
proc report_slice_clocks {} {
  set insertion [slice_insertion]
  set mean [register_mean]
  puts [format "slice_clocks: top registers' mean arrival %.1f ps, slice insertion %.1f ps" $mean $insertion]
  foreach slice [get_cells -filter "ref_name == fsr_slice" *] {
    set name [get_full_name $slice]
    set arrival [slice_arrival $name]
    puts [format "slice_clocks: %-12s clk pin %7.1f ps, flops %7.1f ps, %+6.1f ps from the top's mean" \
      $name $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }
}
