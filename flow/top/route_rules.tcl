# Routing rules at the clock port

# Take the non-default rule off the clk port's net
# The tree builder gives its root net double spacing, which the router
# cannot keep beside the neighbouring spine pins on M5 (two spacing markers
# at the clk pin were left after 9 iterations).
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getNonDefaultRule] ne "NULL"} {
  $clock_net setNonDefaultRule NULL
  puts "route_rules: [$clock_net getName] routes with the default rule"
}
