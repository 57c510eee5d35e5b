# Port buffers of a level

# Collect the buffers between the level's ports and its logic
# A buffer counts when it shares a net with a port or with another such
# buffer, so the repeaters that repair put on a long port net count too.
proc port_buffers {block} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND CLOCK}} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}
