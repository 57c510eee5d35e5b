# Tie cells shared at each memory

# The floorplan's tie repair gives every constant pin a tie cell of its own.
# In the slice, 792 of 824 tie cells each held one memory pin, the unused
# write-data and mask bits of the narrow memories: 34.6 um2, 1.4% of the
# standard-cell area. A tie output carries no transition and the kit's tie
# cells have no load limit, and a memory's pins lie in one column on its
# edge, so the tie cells of one memory and one polarity are merged into one,
# which global placement then puts beside that column. Tie cells that drive
# a port, a standard cell or more than one instance are left as they are.
proc share_memory_ties {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    set out {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "" || [set net [$out getNet]] eq "NULL" || [$net getBTermCount] > 0} continue
    set loads {}
    set targets {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $out} continue
      lappend loads $iterm
      lappend targets [$iterm getInst]
    }
    set targets [lsort -unique $targets]
    if {[llength $targets] != 1 || ![[[lindex $targets 0] getMaster] isBlock]} continue
    dict lappend groups "[[lindex $targets 0] getName] [$master getName]" [list $inst $net $loads]
  }
  set removed 0
  set pins 0
  dict for {key ties} $groups {
    lassign [lindex $ties 0] keep keep_net
    foreach tie [lrange $ties 1 end] {
      lassign $tie inst net loads
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keep_net
        incr pins
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "tie_share: [dict size $groups] tie cells now drive the memories' constant pins;\
    $removed tie cells removed, $pins pins moved"
  return $removed
}

share_memory_ties [ord::get_db_block]
