# Top spare flops on the slice clock trunks

# Hang each spare flop on the trunk net with a pin nearest to it
# The trunks run down the spine to the slices, so the flops stay off the
# register tree, which spare flops along the whole spine had stretched to
# twice its wire. A flop so clocked sees about the clock of the slice that
# the trunk serves.
set block [ord::get_db_block]
set points {}
foreach net [$block getNets] {
  if {![regexp {^slice_clock_net_(nw|ne|sw|se)_\d+$} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $net $x $y]
  }
}
if {![llength $points]} {
  utl::error FLW 960 "spare_clocks: no slice clock trunk nets"
}
set hung 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  lassign [$clock_pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 0
  foreach point $points {
    lassign $point net point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $clock_pin connect $nearest
  set farthest [expr {max($farthest, $nearest_distance)}]
  incr hung
}
puts [format "spare_clocks: %d spare flops on the slice clock trunks, the farthest %.1f um from a trunk pin" \
  $hung [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
