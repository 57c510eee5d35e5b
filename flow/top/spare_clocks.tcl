# Top spare flops on the trunks and leaves

# Hang each spare flop on the clock net with a pin nearest to it
# The nets are the slice clock trunks, which run down the spine to the
# slices, and the leaves of the built register tree. Spare flops sent to
# the tree builder along the whole spine had stretched the tree to twice its
# wire. Trunks alone drew the flops of the groups by the north edge into
# the channel where the port nets enter the spine, and global routing
# overflowed there by 3.
#
# A group farther than the reach from every such pin gets a spur: clock
# buffers every reach along the spine from the nearest pin, the last one
# beside the group. Unbuffered, the branch to a group at the spine's south
# end ran 92 um from the trunk and its flops saw 99 ps of clock slew at the
# typical corner, over the limit of 60. A later group may start from a
# spur buffer as from any pin. Groups are taken nearest first, so that the
# spurs are shared down the spine.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(FSR_SPARE_CLOCK_REACH) * $micron)}]
set spur_cell $::env(FSR_SPARE_CLOCK_SPUR_CELL)
if {[[ord::get_db] findMaster $spur_cell] eq "NULL"} {
  utl::error FLW 961 "spare_clocks: no cell $spur_cell"
}
set points {}
foreach net [$block getNets] {
  if {![regexp {^(slice_clock_net_(nw|ne|sw|se)_\d+|clknet_leaf_\d+_clk_regs)$} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [$net getName] $x $y]
  }
}
if {![llength $points]} {
  utl::error FLW 960 "spare_clocks: no slice clock trunks or register leaf nets"
}

proc spare_clock_nearest {points x y} {
  set nearest {}
  foreach point $points {
    lassign $point net point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 3]} {
      set nearest [list $net $point_x $point_y $distance]
    }
  }
  return $nearest
}

# Gather the unclocked spare flops by group
array set group_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName]  -> group] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  lappend group_pins($group) $clock_pin
}
set order {}
foreach group [array names group_pins] {
  lassign [[lindex $group_pins($group) 0] getAvgXY] found x y
  lappend order [list $group $x $y [lindex [spare_clock_nearest $points $x $y] 3]]
}

# Hang the groups, nearest first
# insert_buffer stops on parasitics older than the last legalization
# (EST-0104), so they are estimated again ahead of each spur buffer.
set hung 0
set spurs 0
set farthest 0
foreach entry [lsort -integer -index 3 $order] {
  lassign $entry group x y
  lassign [spare_clock_nearest $points $x $y] net from_x from_y distance
  foreach clock_pin $group_pins($group) {
    [$clock_pin getInst] setDoNotTouch false
    $clock_pin connect [$block findNet $net]
    incr hung
  }
  # Step along the spine first, then across it
  while {$distance > $reach} {
    set step $reach
    set dy [expr {$y - $from_y}]
    set move [expr {min($step, abs($dy))}]
    set from_y [expr {$from_y + ($dy < 0 ? -$move : $move)}]
    set step [expr {$step - $move}]
    set dx [expr {$x - $from_x}]
    set move [expr {min($step, abs($dx))}]
    set from_x [expr {$from_x + ($dx < 0 ? -$move : $move)}]
    set load_pins {}
    foreach clock_pin $group_pins($group) {
      lappend load_pins [get_pins [[$clock_pin getInst] getName]/CLK]
    }
    set net clock_spur_net_$spurs
    estimate_parasitics -placement
    insert_buffer -buffer_cell $spur_cell -load_pins $load_pins \
      -location [list [expr {$from_x / double($micron)}] [expr {$from_y / double($micron)}]] \
      -buffer_name clock_spur_$spurs -net_name $net
    # insert_buffer may append a number to the names that it is given
    set spur_net [[lindex $group_pins($group) 0] getNet]
    set net [$spur_net getName]
    $spur_net setSigType CLOCK
    lappend points [list $net $from_x $from_y]
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    incr spurs
  }
  set farthest [expr {max($farthest, $distance)}]
}
# Tie the spur buffers to the supplies, then hold them
# global_connect leaves dont_touch cells alone, and sign-off found the spur
# buffers' supply pins on no net when they were held first.
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_spur_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 962 "spare_clocks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
    $inst setDoNotTouch true
  }
}
set on_trunks 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop* [$inst getName]] && [string match slice_clock_net_* [[[$inst findITerm CLK] getNet] getName]]} {
    incr on_trunks
  }
}
puts [format "spare_clocks: %d spare flops hung, %d on the slice clock trunks, %d spur buffers, the farthest %.1f um from its net's nearest pin or spur" \
  $hung $on_trunks $spurs [expr {double($farthest) / $micron}]]
