# Change list check

source [file join [file dirname [info script]] changes.tcl]

if {[llength $argv] != 1} {
  puts "usage: tclsh check_changes.tcl CHANGE_LIST"
  exit 2
}
set path [lindex $argv 0]
if {[catch {metal_eco::read_changes $path} result]} {
  puts "metal_eco: cannot read the change list: $result"
  exit 1
}
lassign $result changes refusals

# Report the refusals, or the changes by verb
if {[llength $refusals] > 0} {
  foreach refusal $refusals {
    puts "metal_eco: $refusal"
  }
  puts "metal_eco: $path refused with [llength $refusals] bad lines, and no database was read"
  exit 1
}
set counts [dict create net 0 connect 0 disconnect 0]
foreach change $changes {
  dict incr counts [lindex $change 1]
}
puts "metal_eco: [llength $changes] changes accepted from $path\
  ([dict get $counts net] net, [dict get $counts disconnect] disconnect, [dict get $counts connect] connect)"
