# Setup-only repair after global routing

# Keep the flow's repair after global routing to setup
# Hold is repaired after the clock tree with the fast corner alone. With
# both corners loaded here, the generated axi_clk takes the slow corner's
# latency at the fast corner too, so a hold repair would pad paths that
# sign-off finds met.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper -setup {*}$args
  }
}
