# Slice timing at any stage

source $::env(TIMING_VARS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the database
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(TIMING_ODB)]]

# Pick the parasitics that the stage has
# A built tree is timed propagated, with clock wires on M5 as the tree
# stage estimated them. Routed stages read the extraction of each corner.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file rootname $::env(TIMING_ODB)].spef
if {[info exists ::env(TIMING_SPEF)]} {
  set spef $::env(TIMING_SPEF)
}
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics [file tail $spef]
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Read the committed constraints against the built tree
set sdc_file $::env(FSR_SDC_FILE)
if {[info exists ::env(TIMING_SDC)]} {
  set sdc_file $::env(TIMING_SDC)
}
read_sdc $sdc_file
puts "stage_timing: $stage with [file tail $sdc_file], parasitics from $parasitics, tree built $::clock_tree_built"

# Summaries at each corner
foreach corner $::env(CORNERS) {
  puts [format "stage_timing: %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# Clock arrival by kind of sink
# Free-running flops, flops behind a clock gate and memories are listed
# apart, so that the skew between the groups shows.
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return free
}

if {$::clock_tree_built} {
  set arrivals [dict get [::clock_arrival::latencies {}] clk]
  set groups {}
  dict for {pin corners} $arrivals {
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock]} {
      set group memory
    } else {
      set group [clock_source [[sta::sta_to_db_pin $pin] getNet]]
    }
    dict for {corner seconds} $corners {
      dict lappend groups [list $corner $group] [sta::time_sta_ui $seconds]
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key corner group
    set values [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "stage_timing: clock arrival %-5s %-6s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" \
      $corner $group [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

# Cell count, area and Vt mix
set micron [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[string match FILL* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
puts [format "stage_timing: %d cells, %.1f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
  $cells $area $flavours(L) $flavours(R) $flavours(SL) [expr {100.0 * $flavours(SL) / $cells}]]

# Worst paths
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count $::env(TIMING_PATHS) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count $::env(TIMING_PATHS) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
