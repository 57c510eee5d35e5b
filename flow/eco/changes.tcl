# Metal-only change list

namespace eval metal_eco {
  # Verbs that would touch an instance, with what each would do
  variable refused {
    add add create add insert add
    remove remove delete remove
    move move place move flip move rotate move
    resize resize size resize upsize resize downsize resize
    swap swap replace swap
  }
}

# Split a change list into its changes
# Lines are split on white space only: flat instance names hold brackets,
# dollar signs and backslashes, which Tcl list parsing would take apart.
# Every line that is refused is reported, and none is applied.
proc metal_eco::read_changes {path} {
  variable refused
  set channel [open $path]
  set text [read $channel]
  close $channel

  set changes {}
  set refusals {}
  set declared [dict create]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    set operands [lrange $words 1 end]

    # Refuse anything but a net, a connection or a disconnection
    if {$verb ni {net connect disconnect}} {
      set instance [lindex [split [lindex $operands 0] /] 0]
      if {$instance eq ""} {
        set instance "(none given)"
      }
      if {[dict exists $refused $verb]} {
        lappend refusals "line $number refused: verb $verb would [dict get $refused $verb] instance $instance,\
          and a metal-only change list holds only net, connect and disconnect lines"
      } else {
        lappend refusals "line $number refused: unknown verb $verb on instance $instance,\
          and a metal-only change list holds only net, connect and disconnect lines"
      }
      continue
    }

    # Check the operands of each allowed verb
    set wanted [dict get {net 1 connect 2 disconnect 1} $verb]
    set usage [dict get {net "net NAME" connect "connect INST/PIN NET" disconnect "disconnect INST/PIN"} $verb]
    if {[llength $operands] != $wanted} {
      lappend refusals "line $number refused: $verb takes the form '$usage'"
      continue
    }
    if {$verb eq "net"} {
      set name [lindex $operands 0]
      if {[dict exists $declared $name]} {
        lappend refusals "line $number refused: net $name is declared on line [dict get $declared $name] already"
        continue
      }
      dict set declared $name $number
      lappend changes [list $number net $name]
      continue
    }
    set pin [lindex $operands 0]
    set slash [string last / $pin]
    if {$slash <= 0 || $slash == [string length $pin] - 1} {
      lappend refusals "line $number refused: $pin is not an instance pin (INST/PIN) in '$usage'"
      continue
    }
    set instance [string range $pin 0 [expr {$slash - 1}]]
    set terminal [string range $pin [expr {$slash + 1}] end]
    lappend changes [list $number $verb $instance $terminal {*}[lrange $operands 1 end]]
  }

  if {[llength $changes] == 0 && [llength $refusals] == 0} {
    lappend refusals "the list holds no change"
  }
  return [list $changes $refusals]
}
