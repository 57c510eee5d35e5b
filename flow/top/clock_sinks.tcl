# Top register sinks and scan chains against the built tree
#
# Sourced by post_cts.tcl right after the tree is built, before any trunk,
# delay or repair. Two fixes, both on the database with odb:
#
# 1. A register that the tree builder hung on a far leaf moves to the
#    nearest leaf of the same tree. The core reset synchronizer's second
#    stage sits at the north edge beside the rst_n port, where the leaves
#    near it were full (the builder's clusters take 20 sinks), and it was
#    hung on a leaf 75 um to the south: 83.9 ps of clock slew at TT against
#    a limit of 60 in the release 1.0 run.
# 2. The top's chains were stitched by place before the tree existed, so
#    neighbours in a chain often sit on different leaves, whose clocks the
#    tree spreads by up to 75 ps at FF. After the tree, 755 scan inputs
#    missed hold by the margin, and the hold repair padded them. Each chain
#    keeps its flops, its ports and its length, and is reordered leaf by
#    leaf: the flops behind a clock gate first, as before, then the leaves in
#    nearest-neighbour order from the chain's scan input, and the flops of a
#    leaf in nearest-neighbour order, so that a chain changes leaf as seldom
#    as it can.

proc sinks_say {message} {
  puts "clock_sinks: $message"
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The tree that a leaf net belongs to: the name without its place in it
proc leaf_tree {net} {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    return $tree
  }
  return ""
}

# Move registers from a far leaf to the nearest leaf of the same tree
proc reattach_far_sinks {block limit_um} {
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $micron}]
  set leaves [dict create]
  foreach net [$block getNets] {
    set tree [leaf_tree $net]
    if {$tree eq ""} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves $tree [list $net [inst_xy [$driver getInst]]]
  }
  set moved 0
  foreach {tree nets} $leaves {
    foreach leaf $nets {
      lassign $leaf net driver_xy
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        set xy [inst_xy $inst]
        set distance [manhattan $xy $driver_xy]
        if {$distance <= $limit} continue
        set best $net
        set best_distance $distance
        foreach other $nets {
          set other_distance [manhattan $xy [lindex $other 1]]
          if {$other_distance < $best_distance} {
            set best [lindex $other 0]
            set best_distance $other_distance
          }
        }
        sinks_say [format "%s: leaf %s %.1f um away, nearest leaf %s %.1f um" [$inst getName] \
          [$net getName] [expr {$distance / double($micron)}] [$best getName] \
          [expr {$best_distance / double($micron)}]]
        if {$best ne $net} {
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
  }
  sinks_say "$moved registers moved to a nearer leaf (limit $limit_um um)"
}

# Follow a net through buffers to the chain's next scan input or tail gate
proc chain_next {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend ::chain_buffers $inst
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input port to its tail gate
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set head_net ""
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 971 "clock_sinks: $port: [llength $next] chain successors after [llength $flops] flops"
    }
    set iterm [lindex $next 0]
    if {$head_net eq ""} {
      set head_net [$iterm getNet]
    }
    set inst [$iterm getInst]
    if {[string match scan_out_gate* [$inst getName]]} {
      return [list $head_net $flops $iterm]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 972 "clock_sinks: $port: [$inst getName] has no QN net"
    }
  }
  utl::error FLW 973 "clock_sinks: $port does not end"
}

# Order a set of places by nearest neighbour from a start
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [manhattan $here [lindex $item 1]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Take off the chain buffers that the new order left without loads
# Only buffers met while tracing the chains are looked at; the tree's
# dummy loads have no output net and stay.
set ::chain_buffers {}
proc remove_dangling_buffers {} {
  set removed 0
  set again 1
  set buffers [lsort -unique $::chain_buffers]
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        lappend kept $inst
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL" && [$input getITermCount] == 0 && [$input getBTermCount] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

proc reorder_chains {block ports} {
  set changes 0
  foreach port $ports {
    lassign [trace_chain $block $port] head_net flops tail
    set before 0
    set previous ""
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr before
      }
      set previous $leaf
    }

    # Group the flops by leaf; leaves of a gated tree come first
    set groups [dict create]
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend groups [$leaf getName] [list $inst [inst_xy $inst]]
    }
    set gated {}
    set free {}
    dict for {name members} $groups {
      set xs 0
      set ys 0
      foreach member $members {
        incr xs [lindex $member 1 0]
        incr ys [lindex $member 1 1]
      }
      set count [llength $members]
      set item [list $name [list [expr {$xs / $count}] [expr {$ys / $count}]]]
      if {[string match *_clk_regs $name]} {
        lappend free $item
      } else {
        lappend gated $item
      }
    }
    set here [inst_xy [lindex $flops 0]]
    set order {}
    foreach set [list $gated $free] {
      foreach group [nearest_order $set $here] {
        set members [nearest_order [dict get $groups [lindex $group 0]] $here]
        foreach member $members {
          lappend order [lindex $member 0]
        }
        set here [lindex $members end 1]
      }
    }
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 974 "clock_sinks: $port: reordered [llength $order] of [llength $flops] flops"
    }

    # Connect the chain in its new order
    set net $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    set after 0
    set previous ""
    foreach inst $order {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr after
      }
      set previous $leaf
    }
    sinks_say "$port: [llength $order] flops, leaf changes $before before, $after after"
    incr changes $after
  }
  set removed [remove_dangling_buffers]
  sinks_say "$removed chain buffers left without loads taken off"
  return $changes
}

set sinks_block [ord::get_db_block]
reattach_far_sinks $sinks_block $::env(FSR_CLOCK_SINK_REACH)
set chain_ports {}
for {set chain 0} {$chain < $::env(FSR_SCAN_CHAINS)} {incr chain} {
  lappend chain_ports "scan_in\[[expr {$::env(FSR_SCAN_FIRST_PORT) + $chain}]\]"
}
reorder_chains $sinks_block $chain_ports
