# Spare flops held after the tree

# Set the spare flops dont_touch, so that no repair sizes or swaps them.
# The tree builder has hung them on its leaves by now, and it stops on a
# dont_touch sink, so this cannot come any earlier.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare_hold: $spare_flops spare flops set dont_touch"
