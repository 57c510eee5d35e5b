# Routed wire extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Extract in a session of its own
# OpenRCX reorders the wires of the database it extracts, and a detailed
# route in the same session then broke the connectivity of untouched nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(FSR_EXTRACT_SPEF)
puts "extract_spef: wrote $::env(FSR_EXTRACT_SPEF)"
