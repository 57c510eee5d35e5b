# Clock tree preparation

# Estimate clock wires on M5
# The platform's figure for clock nets is 51 ohm/um, while the tree is
# routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock net
# The tree builder would give them a macro tree of their own, which clocks
# them long before the flops. They join the register tree after it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the tree"
