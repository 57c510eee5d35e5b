# Top clock tree preparation

# Estimate clock wires on M5
# The platform's figure for clock nets is 51 ohm/um, while the tree is
# routed on M4 and above at about 19.
set_wire_rc -clock -layer M5

# Take the slices' clock pins off the clock net
# The tree builder misjudges the slices' insertion delay and clocked their
# flops about 450 ps after the top's registers. The slices get a trunk of
# their own after the register tree is built, balanced by hand.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fsr_slice"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 950 "pre_cts: [$inst getName] is not clocked by the clk port"
  }
  lappend ::slice_clock_pins [$inst getName]
  $pin disconnect
}
puts "pre_cts: [llength $::slice_clock_pins] slice clock pins taken off the tree"
