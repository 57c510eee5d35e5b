# Slack recovery on a routed level

source [file join [file dirname [info script]] port_buffers.tcl]

# Downsize and raise the threshold voltage where setup has slack to spare
# The resizer's power recovery slows every path that has slack down to
# about zero, and takes no setup margin. It therefore runs with the setup
# uncertainty raised by the guard band (ps), so that each path it slows
# keeps the guard band. Port buffers, which the port budgets count with,
# clock cells, spares and hold cells are held as they are. The recovery
# judges setup alone, and would trade a hold cell for a smaller buffer.
proc recover_slack {block sdc_file guard} {
  set sdc [open $sdc_file]
  set uncertainties {}
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_clock_uncertainty -setup (\S+) (.+)$} $line -> value clocks]} {
      lappend uncertainties [list $value $clocks]
    }
  }
  close $sdc
  if {[llength $uncertainties] == 0} {
    utl::error FLW 962 "recover_slack: no setup uncertainty in $sdc_file"
  }

  # Hold port buffers, clock cells, spares and hold cells
  set ports [port_buffers $block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    set output [$inst getFirstOutput]
    set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {$clock_cell || [dict exists $ports $name] || [string match spare_g* $name] || [string match hold* $name]
        || [string match ICG* $master]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "recover_slack: [llength $held] port buffers, clock cells, spares and hold cells held"

  # Recover against the raised uncertainty
  foreach entry $uncertainties {
    lassign $entry value clocks
    eval set_clock_uncertainty -setup [expr {$value + $guard}] $clocks
  }
  report_worst_slack -max -digits 1
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  repair_timing -recover_power 100 -verbose
  if {[info exists ::env(FSR_RECOVER_SLEW_UNDO)] && $::env(FSR_RECOVER_SLEW_UNDO)} {
    undo_slew_recovery $block $masters
  }
  foreach entry $uncertainties {
    lassign $entry value clocks
    eval set_clock_uncertainty -setup $value $clocks
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max -digits 1
}

# Give back the recovery's resizing where it broke the slew limit
# The recovery does not keep the slew limit, and a slew repair after it
# buffered 61 nets with 116 cells, more area than the recovery had taken
# out. The driver of each pin over the limit, and the drivers ahead of it,
# get their masters from before the recovery back where it had changed them.
proc slew_violator_pins {} {
  set file [file join $::env(OBJECTS_DIR) recover_slew_violators.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  return [lsort -unique $pins]
}

proc undo_slew_recovery {block masters} {
  set restored 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins [slew_violator_pins]
    puts "recover_slack: pass $pass, [llength $pins] pins over the slew limit"
    if {[llength $pins] == 0} break
    set changed 0
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      # The driver, and the drivers of its inputs, whose slew it carries
      set insts [list [$driver getInst]]
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set ahead [[$input getNet] getFirstOutput]
          if {$ahead ne "NULL"} {
            lappend insts [$ahead getInst]
          }
        }
      }
      foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        set master [dict get $masters $name]
        if {[$inst getMaster] ne $master} {
          $inst swapMaster $master
          incr changed
        }
      }
    }
    incr restored $changed
    if {$changed == 0} break
  }
  puts "recover_slack: $restored cells given their masters from before the recovery"
}
