# Bare router check of a routed database

read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
puts "drc_marker_tiles: gcell grid [llength $xs] x [llength $ys], step [expr {[lindex $xs 1] - [lindex $xs 0]}] dbu"
puts "drc_marker_tiles: gcell_step [expr {[lindex $xs 1] - [lindex $xs 0]}] [expr {[lindex $ys 1] - [lindex $ys 0]}] dbu [$block getDbUnitsPerMicron]"

# Run the checker as the flow leaves it, with no tiles of its own
drt::check_drc -output_file $::env(MARKER_REPORT) -marker_name bare
puts "drc_marker_tiles: [[$block findMarkerCategory bare] getMarkerCount] markers"
