# Slice macro placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(FSR_MACRO_HALO)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Sort the memories by bank, buffer and kind
# Bank b = {pixel_y[0], pixel_x[0]} sits in quadrant b: 0 north-west,
# 1 north-east, 2 south-west, 3 south-east.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $::env(FSR_BANK_REGEXP) $name -> bank]
      || ![regexp $::env(FSR_BUFFER_REGEXP) $name -> buffer]} {
    utl::error FLW 910 "slice_macros: no bank or buffer in the name $name"
  }
  set buffer [string map {0 a 1 b A a B b} $buffer]
  set kind [expr {[string match fakeram* [$master getName]] ? "node" : "table"}]
  if {[dict exists $memories $bank $buffer $kind]} {
    utl::error FLW 911 "slice_macros: two $kind memories for bank $bank buffer $buffer"
  }
  dict set memories $bank $buffer $kind $inst
  set size($kind) [list [expr {[$master getWidth] / double($micron)}] \
                        [expr {[$master getHeight] / double($micron)}]]
}
if {[dict size $memories] != 4} {
  utl::error FLW 912 "slice_macros: expected four banks, found [dict keys $memories]"
}
lassign $size(node) node_width node_height
lassign $size(table) table_width table_height

# Share the width between strips, lane channels and columns
# From west to east: input strip, column A, lane channel, column B, a
# back-to-back gap, column A, lane channel, column B, output strip. The
# strips and channels take equal shares of what the columns leave.
set column $node_width
set gap [expr {2 * $halo}]
set share [expr {($core_right - $core_left - 4 * $column - $gap) / 4.0}]
set west_a [expr {$core_left + $share}]
set west_b [expr {$west_a + $column + $share}]
set east_a [expr {$west_b + $column + $gap}]
set east_b [expr {$east_a + $column + $share}]
puts [format "slice_macros: strips and lane channels %.2f um wide" $share]

# Stack node over table in the north and table over node in the south
# The tables face the writeback band in the middle of the slice. Within a
# column the two memories share one halo, since no cell fits between them.
set north_node [expr {$core_top - $node_height}]
set north_table [expr {$north_node - $halo - $table_height}]
set south_node $core_bottom
set south_table [expr {$south_node + $node_height + $halo}]
set band [expr {$north_table - $south_table - $table_height - $gap}]
puts [format "slice_macros: writeback band %.2f um high" $band]
if {$band < 2.0} {
  utl::error FLW 913 "slice_macros: the core is too low for two quadrants"
}

# Place each quadrant's two columns with their pins toward the channel
# Memory pins lie on the left edge, so column A is mirrored (MY) and its
# pins face east, and column B stays R0 with its pins facing west.
foreach bank {0 1 2 3} {
  set east [expr {$bank & 1}]
  set south [expr {$bank >> 1}]
  foreach buffer {a b} {
    if {$buffer eq "a"} {
      set x [expr {$east ? $east_a : $west_a}]
      set orient MY
    } else {
      set x [expr {$east ? $east_b : $west_b}]
      set orient R0
    }
    foreach kind {node table} {
      set inst [dict get $memories $bank $buffer $kind]
      set y [expr {$south ? [set south_$kind] : [set north_$kind]}]

      # Align the narrow table to the pin edge of its column
      set left $x
      if {$kind eq "table" && $orient eq "MY"} {
        set left [expr {$x + $column - $table_width}]
      }
      place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
      $inst setPlacementStatus FIRM
      puts [format "slice_macros: bank %d buffer %s %-5s at (%.2f, %.2f) %s  %s" \
              $bank $buffer $kind $left $y $orient [$inst getName]]
    }
  }
}
