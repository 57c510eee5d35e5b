# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt
# The masters differ in pins, so each flop is rebuilt under its own name on
# the same nets. SE goes to scan_en at once, and SI stays open until the
# chains are stitched after the first placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend unscanned "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report the result
# Synchronizer stages (DFFASRHQN) have no scan twin and stay out of the
# chains. Any other flop left here would break full scan.
puts "scan_swap: $swapped flops replaced by SDFH scan flops"
foreach entry $unscanned {
  if {[string match "*DFFASRHQN*" $entry]} {
    puts "scan_swap: synchronizer stage kept out of scan: $entry"
  } else {
    utl::error FLW 901 "scan_swap: flop without a scan twin: $entry"
  }
}
