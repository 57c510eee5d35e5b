# Routing repair on the filled slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Collect the nets that the router left markers on
# The detailed router's own report of its last iteration names them. Marker
# sources that are not nets, such as blockages and supply straps, are left.
set nets {}
set report [open $::env(FSR_ECO_MARKERS)]
foreach line [split [read $report] \n] {
  if {![string match "*srcs:*" $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
close $report
puts "eco_route: [llength $nets] nets with router markers: [lmap net $nets {$net getName}]"

# Take up their wires and route them again
# Filler cells come out first, since the router would see their rails
# beside every cell. The global routes are kept, so the detailed router
# finds each net's guide and leaves every other wire where it is.
remove_fillers
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Check the result, fill the rows again and save the filled database
set markers [drt::detailed_route_num_drvs]
puts "eco_route: $markers router markers left"
if {![design_is_routed]} {
  utl::error FLW 950 "eco_route: the slice has unrouted nets"
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
