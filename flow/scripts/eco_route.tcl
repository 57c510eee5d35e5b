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

# Keep the front of the macros' unused pins free
# The detailed router does not clear the end-of-line keep-out of a macro pin
# that no net uses. The slice's route left an M4 patch of a net that drops
# from M6 beside a node bank's register file in the 72 nm gap between two
# unused read data pins: 24 nm from each, as spacing allows, but inside
# their corners' keep-out, which reaches 24.25 nm sideways and 48 nm ahead
# (Lef58EolKeepOut). This repair routed the same patch again, and the next
# setup round stopped on it. Each gap beside an unused pin on a macro's
# edge therefore gets a blockage on the pin's layer, one wire wide, in the
# middle of the gap and from the edge outward, so that no wire fits in the
# gap there. A blockage as wide as the gap would count as wide metal and
# ask 72 nm of spacing of the next pin's wire, which lies 48 nm away (M4's
# spacing table). The blockages stay in the database, so that later rounds
# keep the gaps free, and the wires of every net that lies in one or within
# a spacing of it are routed again.
set dbu [$block getDbUnitsPerMicron]
set forward [expr {round(0.060 * $dbu)}]
set fronts {}
set made [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set ix1 [$box xMin]
  set iy1 [$box yMin]
  set ix2 [$box xMax]
  set iy2 [$box yMax]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set pin [$iterm getBBox]
    lappend pins [list $iterm $layer [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
  foreach entry $pins {
    lassign $entry iterm layer x1 y1 x2 y2
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    set width [$layer getWidth]
    set space [$layer getSpacing]
    if {$x2 == $ix2 || $x1 == $ix1} {
      if {$x2 == $ix2} {
        set fx1 $x2
        set fx2 [expr {$x2 + $forward}]
      } else {
        set fx1 [expr {$x1 - $forward}]
        set fx2 $x1
      }
      set gaps [list [list $fx1 [expr {$y2 + $space}] $fx2 [expr {$y2 + $space + $width}]] \
        [list $fx1 [expr {$y1 - $space - $width}] $fx2 [expr {$y1 - $space}]]]
    } elseif {$y2 == $iy2 || $y1 == $iy1} {
      if {$y2 == $iy2} {
        set fy1 $y2
        set fy2 [expr {$y2 + $forward}]
      } else {
        set fy1 [expr {$y1 - $forward}]
        set fy2 $y1
      }
      set gaps [list [list [expr {$x2 + $space}] $fy1 [expr {$x2 + $space + $width}] $fy2] \
        [list [expr {$x1 - $space - $width}] $fy1 [expr {$x1 - $space}] $fy2]]
    } else {
      continue
    }
    foreach gap $gaps {
      lassign $gap gx1 gy1 gx2 gy2
      set key "[$layer getName] $gap"
      if {[dict exists $made $key]} continue
      # A gap too narrow for the blockage at a spacing from the next pin
      # gets none: no wire fits there anyway.
      set clear 1
      foreach other $pins {
        lassign $other - olayer ox1 oy1 ox2 oy2
        if {$olayer ne $layer} continue
        if {$gx1 < $ox2 + $space && $gx2 > $ox1 - $space && $gy1 < $oy2 + $space && $gy2 > $oy1 - $space} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      odb::dbObstruction_create $block $layer {*}$gap
      dict set made $key 1
      lappend fronts [list [$layer getName] {*}$gap [$inst getName]]
    }
  }
}
set side [expr {round(0.024 * $dbu)}]
puts "eco_route: [llength $fronts] blockages beside unused macro pins"

# Find the nets that lie in a blockage or within a spacing of one
# Each macro's blockages are gathered into one strip first, so that most
# wire shapes are passed over with a few comparisons.
set strips {}
foreach front $fronts {
  lassign $front layer x1 y1 x2 y2
  set key "[lindex $front 5] $layer"
  if {[dict exists $strips $key]} {
    lassign [dict get $strips $key] sx1 sy1 sx2 sy2 members
    dict set strips $key [list [expr {min($sx1, $x1 - $side)}] [expr {min($sy1, $y1 - $side)}] \
      [expr {max($sx2, $x2 + $side)}] [expr {max($sy2, $y2 + $side)}] [lappend members $front]]
  } else {
    dict set strips $key [list [expr {$x1 - $side}] [expr {$y1 - $side}] \
      [expr {$x2 + $side}] [expr {$y2 + $side}] [list $front]]
  }
}
proc in_front {strips layer x1 y1 x2 y2 gap} {
  dict for {key strip} $strips {
    lassign $strip sx1 sy1 sx2 sy2 members
    if {[lindex $key 1] ne $layer || $x1 >= $sx2 || $x2 <= $sx1 || $y1 >= $sy2 || $y2 <= $sy1} continue
    foreach front $members {
      lassign $front name fx1 fy1 fx2 fy2
      if {$x1 < $fx2 + $gap && $x2 > $fx1 - $gap && $y1 < $fy2 + $gap && $y2 > $fy1 - $gap} {
        return 1
      }
    }
  }
  return 0
}
set added {}
foreach net [$block getNets] {
  if {[dict size $strips] == 0} break
  if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pitr [odb::dbWirePathItr]
  $pitr begin $wire
  set path [odb::dbWirePath]
  set hit 0
  while {!$hit && [$pitr getNextPath $path]} {
    set shape_path [odb::dbWirePathShape]
    while {[$pitr getNextShape $shape_path]} {
      set shape [$shape_path cget -shape]
      if {[in_front $strips [[$shape_path cget -layer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] $side]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend nets $net
    lappend added [$net getName]
  }
}
puts "eco_route: [llength $added] more nets lie in the blockages or within a spacing of them: $added"

# Take up the nets of pins that the router found no access point for
# A try of this repair that stopped with DRT-1231 named them
# (flow/scripts/eco_round.sh): the release 1.5 run's slice stopped on a scan
# flop's SE pin, on a net that the repair had not taken up.
if {[info exists ::env(FSR_ECO_ACCESS)] && [file exists $::env(FSR_ECO_ACCESS)]} {
  set access [open $::env(FSR_ECO_ACCESS)]
  foreach name [split [string trim [read $access]] \n] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 956 "eco_route: no net on the pin $name"
    }
    if {[lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
    puts "eco_route: the net of $name is routed again (no access point in an earlier try)"
  }
  close $access
}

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
if {$markers > 0} {
  utl::error FLW 953 "eco_route: $markers router markers are left"
}
if {![design_is_routed]} {
  utl::error FLW 950 "eco_route: the slice has unrouted nets"
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
