# Slice floorplan and scan check

# The specification's figures
set chain_count 8
set chain_limit 500
set smallest_halo 2.0
set top_layer M6

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($::env(CHECK_FSR_MACRO_HALO) * $micron)}]
puts "check_floorplan: [$block getName] from $::env(CHECK_ODB)"

# Settings against the specification
if {$::env(CHECK_FSR_MACRO_HALO) < $smallest_halo} {
  fail "FSR_MACRO_HALO is $::env(CHECK_FSR_MACRO_HALO) um, at least $smallest_halo expected"
}
if {$::env(CHECK_FSR_SCAN_CHAINS) != $chain_count} {
  fail "FSR_SCAN_CHAINS is $::env(CHECK_FSR_SCAN_CHAINS), $chain_count expected"
}
if {$::env(CHECK_FSR_SCAN_CHAIN_LIMIT) > $chain_limit} {
  fail "FSR_SCAN_CHAIN_LIMIT is $::env(CHECK_FSR_SCAN_CHAIN_LIMIT), at most $chain_limit expected"
}
if {$::env(CHECK_MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(CHECK_MAX_ROUTING_LAYER), $top_layer expected"
}

# Outline and utilization
# The outline is sized at 50% from the first synthesis, and global
# placement adds only its timing-driven buffers.
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK}} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "outline %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] $aspect $utilization]
if {$aspect < 0.8 || $aspect > 1.2} {
  fail "$outline: aspect outside 0.8 to 1.2"
} elseif {$utilization < 45.0 || $utilization > 55.0} {
  fail "$outline: utilization outside 45% to 55%"
} else {
  pass $outline
}

# Memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 16} {
  fail "[llength $memories] memories, expected 16"
}

# Keep-outs: no cell within the halo of a memory
set intruders 0
foreach memory $memories {
  set box [$memory getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  if {[$memory getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$memory getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$memory getName] lies outside the core"
  }
  foreach inst [$block getInsts] {
    if {$inst eq $memory || [[$inst getMaster] getType] ne "CORE"} continue
    set other [$inst getBBox]
    if {[$other xMax] > $left && [$other xMin] < $right
        && [$other yMax] > $bottom && [$other yMin] < $top} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within the halo of [$memory getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $::env(CHECK_FSR_MACRO_HALO) um of any memory"
} else {
  fail "$intruders cells within the memory halos in all"
}

# Orientation: in each bank, column A faces east and column B west
# A memory's signal pins all lie on one edge; the check finds that edge
# in the placed frame and asks it to face the other column of its bank.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { incr west }
    if {[$pin xMax] == [$box xMax]} { incr east }
  }
  if {$west && !$east} { return west }
  if {$east && !$west} { return east }
  return mixed
}
set banks {}
foreach memory $memories {
  set name [string map {\\ {}} [$memory getName]]
  if {![regexp $::env(CHECK_FSR_BANK_REGEXP) $name -> bank]
      || ![regexp $::env(CHECK_FSR_BUFFER_REGEXP) $name -> buffer]} {
    fail "no bank or buffer in the name $name"
    continue
  }
  set buffer [string map {0 a 1 b A a B b} $buffer]
  dict lappend banks $bank [list $buffer $memory]
}
set facing 0
dict for {bank entries} $banks {
  set centre_x {}
  foreach entry $entries {
    lassign $entry buffer memory
    set box [$memory getBBox]
    dict lappend centre_x $buffer [expr {([$box xMin] + [$box xMax]) / 2}]
    set wanted [expr {$buffer eq "a" ? "east" : "west"}]
    set side [pin_side $memory]
    if {$side ne $wanted} {
      fail "bank $bank buffer $buffer [$memory getName] has its pins on the $side edge, not $wanted"
    } else {
      incr facing
    }
  }
  if {[llength $entries] != 4} {
    fail "bank $bank has [llength $entries] memories, expected 4"
  } elseif {[tcl::mathfunc::max {*}[dict get $centre_x a]] >= [tcl::mathfunc::min {*}[dict get $centre_x b]]} {
    fail "bank $bank: column A is not west of column B"
  }

  # Quadrant: bank {y, x} sits north-west, north-east, south-west, south-east
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach entry $entries {
    set box [[lindex $entry 1] getBBox]
    set east [expr {[$box xMin] >= $mid_x}]
    set south [expr {[$box yMax] <= $mid_y}]
    if {$east != ($bank & 1) || $south != ($bank >> 1)} {
      fail "bank $bank [[lindex $entry 1] getName] is outside its quadrant"
    }
  }
}
if {$facing == 16} {
  pass "all 16 memories face their lane channel"
}

# Pin sides and layers
proc edge_of {port} {
  global die
  set pin [lindex [$port getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} { return unplaced }
  set box [lindex [$pin getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    wave_* { set wanted east }
    wb_in* { set wanted north }
    wb_out* { set wanted south }
    default { set wanted west }
  }
  set edge [edge_of $port]
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set wanted_layer [expr {$wanted in {west east} ? $::env(CHECK_IO_PLACER_H) : $::env(CHECK_IO_PLACER_V)}]
  if {$edge ne $wanted || $layer ne $wanted_layer} {
    incr misplaced
    fail "$name is on the $edge edge in $layer, expected $wanted in $wanted_layer"
  }
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^wb_in\[(\d+)\]$} $name -> bit]} continue
  set output [$block findBTerm "wb_out\[$bit\]"]
  set in_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set out_box [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
  if {[$in_box xMin] != [$out_box xMin]} {
    incr misplaced
    fail "wb_in\[$bit\] and wb_out\[$bit\] are not on one vertical track"
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge and layer, writeback bits aligned"
}

# Scan chains, traced from each scan_in through SI and QN
# Port and repair buffers may sit anywhere on a chain, so the trace passes
# through buffers, and the scan_en gate in front of each scan_out, until it
# meets the next SI pin or the scan_out port.
proc chain_step {net} {
  set nets [list $net]
  set seen {}
  set ports {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      lappend ports [$term getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} $master] || [string match scan_out_gate* [$inst getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list ports $ports]
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ends {}
  while {$length <= 4 * $chain_limit} {
    lassign [chain_step $net] kind found
    if {$kind eq "ports"} {
      set ends $found
      break
    }
    incr length
    set net [[$found findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {"scan_out\[$chain\]" ni $ends} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops)"
  } elseif {$length == 0 || $length > $chain_limit} {
    fail "chain $chain has $length flops, limit $chain_limit"
  } else {
    puts "check_floorplan: chain $chain has $length flops"
  }
  incr chained $length
}
# Spare flops stay off the chains while their inputs are tied
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set enable NULL
  if {[string match SDFH* $master]} {
    set enable [[$inst findITerm SE] getNet]
  }
  if {[string match spare_g* [$inst getName]] && $enable ne "NULL" && [string match spare_g*_low [$enable getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops in the slice"
} else {
  pass "$scan_flops scan flops in $chain_count chains of at most $chain_limit, $spare_flops spare flops off them"
}
set extra [$block findBTerm "scan_in\[$chain_count\]"]
if {$extra ne "NULL"} {
  fail "more than $chain_count scan inputs"
}

# Routing layers: grid and pins at M6 or below, supply pins on M6
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
      if {[$port getSigType] in {POWER GROUND} && [$layer getName] ne $top_layer} {
        fail "supply pin [$port getName] on [$layer getName], expected $top_layer"
      }
    }
  }
}
if {$high} {
  fail "$high grid shapes or pins above $top_layer"
} else {
  pass "routing $::env(CHECK_MIN_ROUTING_LAYER) to $::env(CHECK_MAX_ROUTING_LAYER), grid and pins at $top_layer or below"
}

# Macros: placed and fixed inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "memory $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "memory $name is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
        && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "memories $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
pass "[llength $placed_macros] memories fixed inside the core, on grid, apart"

# Supplies: every supply pin on its net, each net's grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins on no net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "supply $supply: $message"
  } else {
    pass "supply $supply connected"
  }
}

# Verdict
if {$failures} {
  puts "check_floorplan: FAILED with $failures findings"
  exit 1
}
puts "check_floorplan: PASSED"
