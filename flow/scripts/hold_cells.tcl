# Hold repair with the kit's hold buffers

# Pad hold misses with the hold buffers first, then with plain buffers
# The platform's dont_use list bars every xp cell, and with them the kit's
# hold buffers HB1xp67 to HB4xp67. They are freed for hold repair alone, in
# their RVT flavour, which has the most delay for its area and the least
# leakage. The resizer pads every endpoint with the one cell that it is
# offered, so the cells come in passes. HB4xp67 adds about 40 ps at FF and
# 80 ps at SS into a light load, three BUFx2 in one cell of 1.4 times a
# BUFx2's area, and is offered only where FSR_HOLD_SETUP_MARGIN ps of setup
# slack stay. HB2xp67 has a BUFx2's area and adds about what two of them
# add at both corners, so it takes a pair's place where HB4xp67 does not
# fit. Plain buffers finish the misses below HB2xp67's delay.
# HB2xp67 and the plain buffers keep setup_keep ps of setup slack, so that
# no later setup repair, which works below its own margin, finds a hold
# cell on its path and sizes it up, which reopens the hold miss: on a trial
# slice the routed hold round padded 225 wb_in endpoints again that way
# and left setup at SS 39.6 ps short. A last pass with plain buffers and
# no setup margin takes what is left, since hold comes first.
# With FSR_HOLD_CHAINS_AT_LOADS at 1 the new cells then go beside their
# loads (place_hold_chains below), and the caller legalizes them.
# A session without the slow corner can't see what a hold buffer costs
# setup at SS, and offers plain buffers alone, unless FSR_HOLD_CELLS_AT_FF
# is set where rounds at SS follow that give back what setup can't take.
proc repair_hold_cells {hold_margin {setup_keep 0}} {
  if {[lsearch -exact $::env(CORNERS) slow] < 0 && ![info exists ::env(FSR_HOLD_CELLS_AT_FF)]} {
    puts "hold_cells: no slow corner loaded, so plain buffers alone"
    repair_timing -hold -hold_margin $hold_margin -verbose
    return
  }
  set before [dict create]
  foreach name [hold_cell_names] {
    dict set before $name 1
  }
  set hb4_margin [expr {max($::env(FSR_HOLD_SETUP_MARGIN), $setup_keep)}]
  foreach {cell setup_margin} [list HB4xp67_ASAP7_75t_R $hb4_margin HB2xp67_ASAP7_75t_R $setup_keep] {
    set hold_cell [get_lib_cells $cell]
    if {[llength $hold_cell] == 0} {
      utl::error FLW 961 "hold_cells: no $cell in the libraries"
    }
    unset_dont_use $hold_cell
    puts "hold_cells: $cell where $setup_margin ps of setup stay"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_dont_use $hold_cell
  }
  if {$setup_keep > 0} {
    puts "hold_cells: plain buffers where $setup_keep ps of setup stay"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_keep -verbose
  }
  puts "hold_cells: plain buffers, setup not kept"
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[info exists ::env(FSR_HOLD_CHAINS_AT_LOADS)] && $::env(FSR_HOLD_CHAINS_AT_LOADS)} {
    set new {}
    foreach name [hold_cell_names] {
      if {![dict exists $before $name]} {
        lappend new $name
      }
    }
    place_hold_chains $new
  }
}

# Hold or free the hold cells around a recovery
# The recovery judges setup alone, and would trade a hold cell for a
# smaller, faster buffer.
proc set_hold_cells_fixed {fixed} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      $inst setDoNotTouch $fixed
      incr count
    }
  }
  return $count
}

# Moves of a setup repair after the first hold repair
# Buffer removal takes hold cells out, which reopens the hold misses that
# they closed. A trial slice lost 35 ps of hold on a scan_in path, where
# setup repair removed an HB4xp67, and its last hold round added 239 cells.
# A setup repair can still size a hold cell up on a path that misses its
# margin, and the next hold repair pads what that reopens. Holding the
# hold cells (dont_touch) stopped the resizer where it buffered a net with
# one among its loads (RSZ-3006), and without buffering it could not
# repair the scan enable tree.
set ::hold_safe_setup_moves "vt_swap,sizeup,swap,buffer,clone,split"

# Move hold chains next to their loads
# The resizer puts each hold cell on the wire from the driver, so that on a
# wb_in bit an HB4xp67 drove 30 um of wire to the port buffer beside the
# flop: 156 ps at SS into 5.5 fF, against about 80 ps into a light load, and
# the setup repair on the global routes then sized up 43 of them. Each chain
# of the cells given goes beside the loads of its last cell, so that the
# wire is driven as it was before the padding, and the hold cells drive short
# nets. The detailed placement that follows legalizes them.
proc place_hold_chains {names} {
  set block [ord::get_db_block]
  set chain_cells [dict create]
  foreach name $names {
    dict set chain_cells $name 1
  }
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set tail $inst
    set seen [dict create]
    while {1} {
      dict set seen [$tail getName] 1
      set net [[$tail getFirstOutput] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        set next [[lindex $loads 0] getInst]
        if {[dict exists $chain_cells [$next getName]] && ![dict exists $seen [$next getName]]} {
          set tail $next
          continue
        }
      }
      break
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr moved
  }
  puts "hold_cells: $moved hold cells moved beside their loads"
}

# Names of the hold cells in the design
proc hold_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
