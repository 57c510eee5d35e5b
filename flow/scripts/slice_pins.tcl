# Slice pin placement

# Share the edge geometry with the procedures below
# ORFS sources this file inside a procedure.
global die_width die_height pitch offset length pin_tracks

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]
set pitch 0.048
set offset 0.012
set length 0.2

# Place one pin on the track nearest to a position along its edge
# Tracks already taken on that edge, and one on either side, are skipped.
proc place_on_edge {name edge position} {
  upvar #0 ::pin_tracks tracks
  set last [expr {int((($edge in {west east}) ? $::die_height : $::die_width) / $::pitch) - 3}]
  set wanted [expr {max(2, min($last, round(($position - $::offset) / $::pitch)))}]
  for {set step 0} {$step < $last} {incr step} {
    foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$track < 2 || $track > $last} continue
      if {[info exists tracks($edge,$track)]} continue
      foreach near {-1 0 1} {
        set tracks($edge,[expr {$track + $near}]) 1
      }
      set along [expr {$::offset + $track * $::pitch}]
      switch $edge {
        west  { set location [list 0 $along]; set layer $::env(IO_PLACER_H); set size [list $::length 0.024] }
        east  { set location [list $::die_width $along]; set layer $::env(IO_PLACER_H); set size [list $::length 0.024] }
        north { set location [list $along $::die_height]; set layer $::env(IO_PLACER_V); set size [list 0.024 $::length] }
        south { set location [list $along 0]; set layer $::env(IO_PLACER_V); set size [list 0.024 $::length] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      return
    }
  }
  utl::error FLW 920 "slice_pins: no free track for $name on the $edge edge"
}

# Spread a list of pins evenly between two positions along an edge
proc spread_on_edge {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    place_on_edge $name $edge [expr {$from + $index * $step}]
    incr index
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

array unset pin_tracks
set middle [expr {$die_height / 2}]

# Put each scan port level with its chain's end
for {set chain 0} {$chain < $::env(FSR_SCAN_CHAINS)} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $port] getNet]
    set flop [[lindex [$net getITerms] 0] getInst]
    place_on_edge $port west [expr {[lindex [$flop getLocation] 1] / double($micron)}]
  }
}

# Gather clock, reset, quads, configuration and events at mid-height
set west_pins [concat \
  [bus event_fragments 2 0] event_quad event_wave event_bin event_bin_full \
  [bus cfg_wave_beats 2 0] quad_ready quad_valid quad_last [bus quad_data 71 36] \
  clk rst_n scan_en [bus quad_data 35 0]]
set west_span [expr {[llength $west_pins] * 8 * $pitch / 2}]
spread_on_edge $west_pins west [expr {$middle + $west_span}] [expr {$middle - $west_span}]

# Send the north lanes out in the north half and the south lanes in the south half
set lane_bits 53
set north_lanes {}
set south_lanes {}
foreach lane {1 0} {
  lappend north_lanes {*}[bus wave_data [expr {$lane_bits * $lane + $lane_bits - 1}] [expr {$lane_bits * $lane}]]
}
foreach lane {2 3} {
  lappend south_lanes {*}[bus wave_data [expr {$lane_bits * $lane + $lane_bits - 1}] [expr {$lane_bits * $lane}]]
}
set wave_control [concat wave_valid wave_ready wave_last wave_bin_last [bus wave_bin 9 0]]
set control_span [expr {[llength $wave_control] * 8 * $pitch / 2}]
spread_on_edge $wave_control east [expr {$middle + $control_span}] [expr {$middle - $control_span}]
spread_on_edge $north_lanes east [expr {$die_height - 3}] [expr {$middle + $control_span + 2}]
spread_on_edge $south_lanes east [expr {$middle - $control_span - 2}] 3

# Line up each writeback bit's input and output on one vertical track
set wb_bits [expr {[llength [get_ports {wb_in[*]}]]}]
set wb_step [expr {($die_width - 6) / double($wb_bits - 1)}]
for {set bit 0} {$bit < $wb_bits} {incr bit} {
  set x [expr {3 + $bit * $wb_step}]
  place_on_edge "wb_in\[$bit\]" north $x
  place_on_edge "wb_out\[$bit\]" south $x
}

# Check that every pin is placed
set unplaced 0
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    puts "slice_pins: [$port getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 921 "slice_pins: $unplaced pins left unplaced"
}
puts "slice_pins: [llength [$block getBTerms]] pins placed"
