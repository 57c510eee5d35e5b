# Placed timing repair

# Repair setup before legalization
# repair_design leaves the scan enable, which reaches every flop and all
# four slices from the spine's north end, a chain of buffers far over its
# budget. The flow repairs timing again after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
