# Output ports over the slew limit on the extracted wires

# repair_design times a net on its own wire estimate. On the routed top it
# left four scan_out ports over the slew limit at SS (408 ps against 320):
# each is driven by a BUFx16f through about 180 um of M5 in a channel
# between two slices, where the wire's own resistance sets the slew and a
# larger driver does not help. With the extracted wires loaded, a port whose
# slew exceeds the given figure (ps) gets a buffer half way between its
# driver and the port, which splits the wire in two; the round's detailed
# placement then puts it on the nearest free site.
proc repair_port_slews {block max_slew cell} {
  set micron [$block getDbUnitsPerMicron]
  set inserted 0
  set over {}
  foreach pin [all_outputs] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $max_slew} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  foreach entry [lsort -index 0 $over] {
    lassign $entry port slew
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getITermCount] != 1 || [$net getBTermCount] != 1} {
      utl::warn FLW 971 "port_slews: $port ([format %.1f $slew] ps) has not one driver and the port alone; left"
      continue
    }
    set from [$driver getBBox]
    set to [$bterm getBBox]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $micron}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $micron}]
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name port_slew
    puts "port_slews: $port [format %.1f $slew] ps, from [[$driver getInst] getName];\
      buffer at ([format %.2f $x], [format %.2f $y]) um"
    incr inserted
  }
  puts "port_slews: $inserted buffers on output ports over [format %.0f $max_slew] ps"
  return $inserted
}
