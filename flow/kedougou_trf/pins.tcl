# Sourced by the floorplan stage once the macros are placed

proc bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set named {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend named [list $index $name]
    }
    if {![llength $named]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lmap entry [lsort -integer -index 0 $named] { lindex $entry 1 }]
  }
  return $names
}

# TRACKS
# Pins sit on met3 along upright edges and on met2 along level ones, on
# every third track. Bits rise northwards and eastwards.
set met2_offset 0.23
set met2_pitch 0.46
set met3_offset 0.34
set met3_pitch 0.68
set pin_step 3
set pin_length 1.0

# names along an upright edge at x, from y upwards; inner pins end on the
# notch's edge instead of the die's
proc place_upright {names x y {inner 0}} {
  foreach name $names {
    set track [expr {round(($y - $::met3_offset) / $::met3_pitch) * $::met3_pitch + $::met3_offset}]
    if {$inner} {
      place_pin -pin_name $name -layer met3 -pin_size [list $::pin_length 0.30] \
        -location [list [expr {$x - $::pin_length / 2}] $track]
    } else {
      place_pin -pin_name $name -layer met3 -pin_size [list $::pin_length 0.30] \
        -location [list $x $track] -force_to_die_boundary
    }
    set y [expr {$y + $::pin_step * $::met3_pitch}]
  }
}

# names along a level edge at y, from x eastwards, step tracks apart
proc place_level {names x y step {inner 0}} {
  foreach name $names {
    set track [expr {round(($x - $::met2_offset) / $::met2_pitch) * $::met2_pitch + $::met2_offset}]
    if {$inner} {
      place_pin -pin_name $name -layer met2 -pin_size [list 0.28 $::pin_length] \
        -location [list $track [expr {$y - $::pin_length / 2}]]
    } else {
      place_pin -pin_name $name -layer met2 -pin_size [list 0.28 $::pin_length] \
        -location [list $track $y] -force_to_die_boundary
    }
    set x [expr {$x + $step * $::met2_pitch}]
  }
}

# SEGMENT BUS
# West edge, centred on the hub band between the bottom row and the port-0
# band of the top row, where the input stage sits and both map buses leave it
set segment [bits {seg_valid seg_data*}]
set span [expr {([llength $segment] - 1) * $pin_step * $met3_pitch}]
lassign $plan_segment_span low high
if {$span > $high - $low} {
  error "the segment pins need [format %.0f $span] um of the west edge, the hub band has [format %.0f [expr {$high - $low}]]"
}
place_upright $segment 0 [expr {$plan_segment_y - $span / 2}]

# TRACK BUS
# The valid and the lower half of the data on the notch's west edge,
# upwards from its corner, the upper half on its south edge, eastwards from
# the corner. Both start 40 um from the corner, so that they don't meet in
# one gcell.
set corner_gap 40.0
set track [bits trk_data*]
set half [expr {[llength $track] / 2}]
place_upright [concat [bits trk_valid] [lrange $track 0 [expr {$half - 1}]]] \
  $notch_x [expr {$notch_y + $corner_gap}] 1
place_level [lrange $track $half end] [expr {$notch_x + $corner_gap}] $notch_y $pin_step 1

# SOUTH EDGE
# Under the hub between the bottom row of memories and u_quadrant2: scan
# and test, the register port with its own clock and reset, then the main
# reset and clock. These pins are six tracks apart.
set south_step 6
set south [bits {scan_in* scan_out* scan_en test_mode cfg_rst_n cfg_clk cfg_req cfg_we
                 cfg_addr* cfg_wdata* cfg_ack cfg_rdata* rst_n clk}]
set span [expr {([llength $south] - 1) * $south_step * $met2_pitch}]
set start [expr {$plan_south_x - $span / 2}]
lassign $plan_south_span low high
if {$start < $low || $start + $span > $high} {
  error "the south pins need [format %.0f $span] um, the hub's edge has [format %.0f [expr {$high - $low}]]"
}
place_level $south $start 0 $south_step

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left out of the pin plan: $unplaced"
}
