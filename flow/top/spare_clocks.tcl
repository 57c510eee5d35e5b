# Top spare flops on the trunks and leaves

# Hang each spare flop on the clock net with a pin nearest to it
# The nets are the slice clock trunks, which run down the spine to the
# slices, and the leaves of the built register tree. Spare flops sent to
# the tree builder along the whole spine had stretched the tree to twice its
# wire. Trunks alone drew the flops of the groups by the north edge into
# the channel where the port nets enter the spine, and global routing
# overflowed there by 3.
set block [ord::get_db_block]
set points {}
foreach net [$block getNets] {
  if {![regexp {^(slice_clock_net_(nw|ne|sw|se)_\d+|clknet_leaf_\d+_clk_regs)$} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $net $x $y]
  }
}
if {![llength $points]} {
  utl::error FLW 960 "spare_clocks: no slice clock trunk or register leaf nets"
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
set on_trunks 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop* [$inst getName]] && [string match slice_clock_net_* [[[$inst findITerm CLK] getNet] getName]]} {
    incr on_trunks
  }
}
puts [format "spare_clocks: %d spare flops hung, %d on the slice clock trunks, the farthest %.1f um from its net's nearest pin" \
  $hung $on_trunks [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
