# Setup-only repair after global routing

# Keep the flow's repair after global routing to setup
# Hold is repaired after the clock tree with the fast corner alone. With
# both corners loaded here, the generated axi_clk takes the slow corner's
# latency at the fast corner too, so a hold repair would pad paths that
# sign-off finds met.
# Setup repair removes no buffer, so that the hold cells stay
# (flow/scripts/hold_cells.tcl).
source [file join [file dirname [info script]] .. scripts hold_cells.tcl]
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper -setup -sequence $::hold_safe_setup_moves {*}$args
  }
}

# Hold back 20% of M4 in place of the platform's 25%
# M4 carries 3.7% of its resources over the top, but the horizontal traffic
# from the strip above the north-west slice into the spine crosses one
# column of gcells, and the gcell that the slice's top edge halves
# overflowed by 1 (capacity 9, usage 10) in a build whose hold buffers
# differed from an earlier one's by 52. With 20% held back on M4 the same
# database routed with no overflow (demand 268,215 against 269,116).
set_global_routing_layer_adjustment M4 0.20
puts "global_route_setup: M4 holds back 20% of its tracks"
