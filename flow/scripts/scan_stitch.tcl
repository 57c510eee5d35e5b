# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(FSR_SCAN_CHAINS)
set chain_limit $::env(FSR_SCAN_CHAIN_LIMIT)
set first_port 0
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[info exists ::env(FSR_SCAN_FIRST_PORT)]} {
  set first_port $::env(FSR_SCAN_FIRST_PORT)
}
set root_clock [[$block findBTerm clk] getNet]

# Collect the scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  set gated [expr {$clock ne $root_clock}]
  lappend flops [list $inst $x $y [$clock getName] $gated]
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan_stitch: $flop_count scan flops in $chain_count chains of at most $chain_length"
if {$chain_length > $chain_limit} {
  utl::error FLW 902 "scan_stitch: $flop_count flops need chains longer than $chain_limit"
}

# Cut the slice into one horizontal band a chain, south to north
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]

  # Run east along the lower half of the band and back west along the upper
  # half, so that both ends of the chain lie near the west edge.
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [concat $outward $homeward]

  # Put flops behind a clock gate first, grouped by gate
  # Every change of clock in a chain then launches from a gated branch,
  # whose clock arrives no earlier than the free-running one it feeds. The
  # flow's SDC leaves scan_en free, so hold repair covers each crossing.
  set order [lsort -integer -decreasing -index 4 [lsort -index 3 $order]]

  # Chain the flops from scan_in to scan_out
  set previous [[$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Move scan_out from its tie cell to the last flop, through an AND with scan_en
  # The last flop may hold data with no reset, so scan_out would be unknown
  # after reset. The gate keeps it low outside shift, as the RTL's tie does.
  set port [$block findBTerm "scan_out\[[expr {$first_port + $chain}]\]"]
  set tie_net [$port getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate${chain}"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated${chain}"]
  [$gate findITerm Y] connect $gated
  $port disconnect
  $port connect $gated
  if {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end 0] getName]"
}
