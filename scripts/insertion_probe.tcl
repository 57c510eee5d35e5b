# Probe: the top's registers without the delay ahead of their tree
#
# Sourced by flat_timing.tcl after the constraints (FLAT_AFTER_SDC). The
# flow puts BUFx4 delay buffers (register_clock_delay_*) between the clk
# port and the register tree's root, so that the top's registers are
# clocked with the slices' flops. Here each one's delay is set to
# zero, which clocks every top register, and the AXI clock gate behind
# them, that much earlier; the wires and the slew stay as routed. Flat
# timing then shows what the delay buys.

set delay_cells [get_cells register_clock_delay_*]
if {[llength $delay_cells] == 0} {
  error "insertion_probe: no register_clock_delay_* cell in the top"
}
foreach cell $delay_cells {
  set name [get_full_name $cell]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
}
say "insertion_probe: [llength $delay_cells] delay buffers ahead of the register tree set to zero delay"
