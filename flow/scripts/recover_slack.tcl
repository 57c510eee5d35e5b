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
  repair_timing -recover_power 100 -verbose
  foreach entry $uncertainties {
    lassign $entry value clocks
    eval set_clock_uncertainty -setup $value $clocks
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  report_worst_slack -max -digits 1
}
