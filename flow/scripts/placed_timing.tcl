# Placed slice timing

source $::env(TIMING_VARS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the placed slice with the committed constraints
# TIMING_SDC picks another mode's file, such as the shift mode's.
set sdc_file $::env(FSR_SDC_FILE)
if {[info exists ::env(TIMING_SDC)]} {
  set sdc_file $::env(TIMING_SDC)
}
read_db $::env(TIMING_ODB)
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summaries
puts "placed_timing: [file tail $::env(TIMING_ODB)] with [file tail $sdc_file]"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# Cell count, area and Vt mix
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
puts [format "placed_timing: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $cells $area $flavours(L) $flavours(R) $flavours(SL) [expr {100.0 * $flavours(SL) / $cells}]]

# Worst setup paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count $::env(TIMING_PATHS) \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
