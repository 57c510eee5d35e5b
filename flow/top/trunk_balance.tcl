# Slice trunk balance on the routed top

source [file join [file dirname [info script]] slice_clocks.tcl]

# Take off or add the pads that trunk_measure.tcl planned
# A pad is taken off where it drives the slice's clk pin, and added there.
# remove_buffers strips every buffer when its list is empty, so it is only
# given a pad that was found by name.
proc balance_slice_trunks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pad_master BUFx4_ASAP7_75t_L
  set removed 0
  set added 0
  set plan [open $::env(RESULTS_DIR)/6_trunks.plan]
  while {[gets $plan line] >= 0} {
    lassign $line name count
    set pin [[$block findInst $name] findITerm clk]
    for {set step 0} {$step < -$count} {incr step} {
      set pad [[[$pin getNet] getFirstOutput] getInst]
      if {![string match slice_clock_pad_* [$pad getName]]} {
        utl::warn FLW 963 "trunk_balance: $name has no pad left to take off"
        break
      }
      remove_buffers [$pad getName]
      incr removed
    }
    for {set step 0} {$step < $count} {incr step} {
      lassign [$pin getAvgXY] found pin_x pin_y
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins $name/clk] \
        -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
        -buffer_name slice_clock_pad -net_name slice_clock_pad_net
      [$pin getNet] setSigType CLOCK
      incr added
    }
  }
  close $plan
  puts "trunk_balance: $removed pad buffers taken off, $added added"
  estimate_parasitics -global_routing
}
