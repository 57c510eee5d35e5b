# Top timing after the clock tree

source [file join [file dirname [info script]] slice_clocks.tcl]

# Far sinks and scan chains against the tree just built
source [file join [file dirname [info script]] clock_sinks.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_step [expr {50 * $micron}]

# Run a trunk from the clk port down the spine to each slice
# The trunk keeps 2 um inside the spine from the slice edge, with a buffer
# at the port, one every 50 um and one at the slice pin.
set trunk_buffers 0
foreach name $::slice_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {[$box xMax] - $pin_x < $pin_x - [$box xMin]} {
    set x [expr {[$box xMax] + 2 * $micron}]
  } else {
    set x [expr {[$box xMin] - 2 * $micron - [$trunk_master getWidth]}]
  }
  set count [expr {max(1, int(ceil(abs($port_y - $pin_y) / double($trunk_step))))}]
  set driver $clock_net
  set short [string map {u_slice_ {}} [string map {\\ {}} $name]]
  for {set step 0} {$step <= $count} {incr step} {
    set y [expr {round($port_y + ($pin_y - $port_y) * $step / double($count))}]
    set y [expr {min($y, [[$block getCoreArea] yMax] - 2 * $micron)}]
    set buffer [odb::dbInst_create $block $trunk_master "slice_clock_${short}_$step"]
    set net [odb::dbNet_create $block "slice_clock_net_${short}_$step"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver $net
    incr trunk_buffers
  }
  $pin connect $driver
}
puts "post_cts: $trunk_buffers trunk buffers for [llength $::slice_clock_pins] slices"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register tree to the latest slice's flops
# The delay buffers go between the clk port and the tree's root, so every
# top register moves by the same amount.
set insertion [slice_insertion]
set target 0.0
foreach name $::slice_clock_pins {
  set target [expr {max($target, [slice_arrival $name] + $insertion)}]
}
set tolerance 10.0
set delays 0
set delay_cell BUFx4_ASAP7_75t_L
puts [format "post_cts: slices' flops at %.1f ps, top registers at %.1f ps" $target [register_mean]]
while {[register_mean] < $target - $tolerance} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {![string match slice_clock_* [[$iterm getInst] getName]]} {
      lappend loads {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $loads \
    -location [list [expr {$port_x / double($micron)}] [expr {$port_y / double($micron) - 3}]] \
    -buffer_name register_clock_delay_$delays -net_name register_clock_delay_net_$delays
  incr delays
  estimate_parasitics -placement
  if {$delays >= 40} {
    utl::error FLW 952 [format "post_cts: 40 delay buffers leave the top registers at %.1f ps" [register_mean]]
  }
}
puts [format "post_cts: %d delay buffers ahead of the register tree, slices' flops at %.1f ps" $delays $target]

# Delay the AXI clock gate to the core registers
# The tree builder hangs the gate on a short branch of its own, which
# clocked the AXI registers about 270 ps before the core registers.
set mean [register_mean]
set gate_delays 0
foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
  set gate_clock [get_pins [get_full_name $gate]/CLK]
  lassign [[[$block findInst [get_full_name $gate]] findITerm CLK] getAvgXY] found gate_x gate_y
  while {[register_mean axi_clk] < $mean - $tolerance} {
    insert_buffer -buffer_cell $delay_cell -load_pins $gate_clock \
      -location [list [expr {$gate_x / double($micron)}] [expr {$gate_y / double($micron)}]] \
      -buffer_name gate_clock_delay_$gate_delays -net_name gate_clock_delay_net_$gate_delays
    incr gate_delays
    estimate_parasitics -placement
    if {$gate_delays >= 40} {
      utl::error FLW 953 "post_cts: 40 delay buffers leave the AXI registers early"
    }
  }
}
puts [format "post_cts: %d delay buffers ahead of the AXI clock gate, AXI registers at %.1f ps" \
  $gate_delays [register_mean axi_clk]]

# Pad each slice's trunk up to the registers' mean
set pads 0
foreach name $::slice_clock_pins {
  set pin [get_pins [string map {\\ {}} $name]/clk]
  while {[slice_arrival $name] + $insertion < $mean - $tolerance} {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
      -buffer_name slice_clock_pad_$pads -net_name slice_clock_pad_net_$pads
    incr pads
    estimate_parasitics -placement
  }
}
puts "post_cts: $pads pad buffers on the slice trunks"
foreach net [$block getNets] {
  if {[regexp {^(register_clock_delay|gate_clock_delay|slice_clock)_} [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement

# Clock the spare flops from the trunks
source [file join [file dirname [info script]] spare_clocks.tcl]

# Read the budgets again, now against the built tree
# The flow drops SDC_FILE by this stage, so the path comes in FSR_SDC_FILE.
set ::clock_tree_built 1
source $::env(FSR_SDC_FILE)
estimate_parasitics -placement
report_slice_clocks
report_clock_skew -include_internal_latency
source [file join [file dirname [info script]] .. scripts worst_pins.tcl]
report_worst_clock_slews

# Hold the spare flops
source [file join [file dirname [info script]] .. scripts spare_hold.tcl]

# Repair setup against the tree and legalize
# Hold is repaired in a session of its own with the fast corner alone.
# With both corners loaded, the generated axi_clk takes the slow corner's
# latency at the fast corner too, and the repair padded some 3,600 paths
# that sign-off finds met.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
