# Slice trunk balance on the routed top

source [file join [file dirname [info script]] slice_clocks.tcl]

# Move each slice's flops to the top registers' mean arrival
# The trunks were padded after the clock tree on placement estimates with
# both corners loaded, which put the top registers 43 ps later at SS than
# sign-off found them, so the slices' flops ran late. Here the session has
# one corner and the routed design's global routes. A pad buffer is taken
# off the trunk, or added at the slice's clk pin, while that brings the
# slice's flops nearer the mean.
proc balance_slice_trunks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set insertion [slice_insertion]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  report_slice_clocks
  set removed 0
  set added 0
  foreach slice [get_cells -filter "ref_name == fsr_slice" *] {
    set name [get_full_name $slice]
    set pin [[$block findInst $name] findITerm clk]
    for {set step 0} {$step < 12} {incr step} {
      set skew [expr {[slice_arrival $name] + $insertion - [register_mean]}]
      set driver [[$pin getNet] getFirstOutput]
      set pad [$driver getInst]
      if {$skew > 0 && [string match slice_clock_pad_* [$pad getName]]} {
        set pad_delay [pad_delay $pad]
        if {$skew < $pad_delay / 2} break
        set input_net [[$pad findITerm A] getNet]
        set output_net [$pin getNet]
        $pin disconnect
        $pin connect $input_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
        incr removed
      } elseif {$skew < -10.0} {
        lassign [$pin getAvgXY] found pin_x pin_y
        set count [expr {$removed + $added}]
        insert_buffer -buffer_cell [$pad_master getName] -load_pins [get_pins $name/clk] \
          -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
          -buffer_name slice_clock_balance_$count -net_name slice_clock_balance_net_$count
        [$pin getNet] setSigType CLOCK
        set skew_after [expr {[slice_arrival $name] + $insertion - [register_mean]}]
        incr added
        if {abs($skew_after) > abs($skew)} {
          utl::warn FLW 961 [format "trunk_balance: %s moved from %+.1f to %+.1f ps" $name $skew $skew_after]
          break
        }
      } else {
        break
      }
      estimate_parasitics -global_routing
    }
  }
  puts "trunk_balance: $removed pad buffers taken off, $added added"
  estimate_parasitics -global_routing
  report_slice_clocks
}

# Delay of one pad buffer as timed now
proc pad_delay {pad} {
  set name [$pad getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
