# Repair after global routing with the hold buffers

# Send the flow's hold repair after global routing to the hold buffers
# The flow repairs setup and hold in one call there, and the hold part
# would pad with plain buffers alone. Setup repair removes no buffer, so
# that the hold cells stay.
source [file join [file dirname [info script]] hold_cells.tcl]
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper -setup -sequence $::hold_safe_setup_moves {*}$args
    repair_hold_cells $::env(HOLD_SLACK_MARGIN) $::env(FSR_HOLD_SETUP_KEEP)
  }
}
