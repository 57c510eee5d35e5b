# Spare check bad input

# Remove every second spare group from a placed database, which leaves
# the share under its floor and cells out of reach of a group.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName]  -> group] && [scan $group %d] % 2 == 1} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spare_case: $removed spare cells removed"
if {$removed == 0} {
  puts "spare_case: no spare group in $::env(CASE_ODB)"
  exit 1
}
write_db $::env(CASE_OUT)
