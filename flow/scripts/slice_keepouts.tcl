# Memory keep-outs

set block [ord::get_db_block]
set keep_out [expr {round($::env(FSR_MACRO_HALO) * [$block getDbUnitsPerMicron])}]

# Record the halo on each memory
# The tap step cuts the rows by the same distance (MACRO_ROWS_HALO_X and
# _Y), and that is what keeps cells out once they are legalized.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setHalo $keep_out $keep_out $keep_out $keep_out 0
  incr count
}
puts "slice_keepouts: $count memories with a $::env(FSR_MACRO_HALO) um halo"
