# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc
estimate_parasitics -placement

# Report the worst setup and hold
puts "placed_report: setup, worst corner"
report_worst_slack -max
report_tns
puts "placed_report: hold, worst corner"
report_worst_slack -min

# Show the worst setup paths by interface
# A path group for each interface shows how far every budget is from
# closing, not only the worst one.
group_path -name scan_enable -from [get_ports scan_en]
group_path -name rasterizer -from [get_ports -filter "direction == input" rast_*]
group_path -name waves -to [get_ports -filter "direction == output" wave*]
group_path -name writeback -to [get_ports -filter "direction == output" wb_*]
group_path -name axi_in -from [get_ports -filter "direction == input" s_axi_*]
group_path -name axi_out -to [get_ports -filter "direction == output" s_axi_*]
group_path -name into_slices -to [get_cells -filter "ref_name == fsr_slice" *]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
