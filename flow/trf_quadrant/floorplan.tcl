source $::env(FLOW_COMMON)/setup.tcl

read_libraries
read_physical
read_verilog $build/synth.v
link_design $level
read_constraints
source $::env(FLOW_SET_RC)
set_dont_use $::env(FLOW_DONT_USE)

# CORE SIZE
# The core holds the netlist at 60% with every flop already counted at the
# size of its scan twin, and is close to square. Width and height are whole
# sites and rows, and the margin keeps the pins clear of the rows. Once the
# level's settings freeze the outline for the top, the netlist must stay
# within the utilization band.
set utilization 0.60
set band {0.57 0.63}
set site_width 0.46
set row_height 2.72
set margin_x 4.6
set margin_y 5.44

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    set master [$db findMaster sky130_fd_sc_hd__s$flop]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![info exists core_width]} {
  set side [expr {sqrt($area / $utilization)}]
  set core_width [expr {ceil($side / $site_width) * $site_width}]
  set core_height [expr {ceil($side / $row_height) * $row_height}]
}
set used [expr {$area / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um, %.0f um2 of cells with scan, %.1f%%" $core_width $core_height $area [expr {100 * $used}]]
if {$used < [lindex $band 0] || $used > [lindex $band 1]} {
  error [format "utilization %.3f is outside %s: size the outline anew" $used $band]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# PIN PLAN
# Every signal pin is on the north edge, on met2. From west to east: the
# road words of the outer lanes, the lane-0 road words, the clock, and the window of
# the map, mask, candidate, address, reset and test pins at the east end.
# Bits rise from west to east in each group.
set pin_layer met2
set track_offset 0.23
set track_pitch 0.46
set road_pitch 1.84
set window_pitch 0.92
set edge_gap 5.0

proc bits {pattern} {
  set ports [get_ports $pattern]
  set named {}
  foreach port $ports {
    set name [get_full_name $port]
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend named [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $named] { lindex $entry 1 }]
}

proc place_row {names start pitch} {
  set x $start
  foreach name $names {
    set track [expr {round(($x - $::track_offset) / $::track_pitch) * $::track_pitch + $::track_offset}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $track $::die_height] \
      -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# The outer lanes come first, lane 0 last, next to the clock.
set road_bits [bits road_def*]
set lanes [expr {[llength $road_bits] / 32}]
set road {}
foreach bit $road_bits {
  regexp {\[([0-9]+)\]$} $bit -> index
  lappend road [list [expr {$lanes - 1 - $index / 32}] $index $bit]
}
set road [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $road]] { lindex $entry 2 }]

set window {}
foreach pattern {map_valid map_slot* map_last map_data* sl_mask* cand_valid cand_data*
                 road_read road_word* rst_n test_mode scan_en scan_in* scan_out*} {
  lappend window {*}[bits $pattern]
}
set window_start [expr {$die_width - $edge_gap - ([llength $window] - 1) * $window_pitch}]

set road_end [place_row $road $edge_gap $road_pitch]
if {$road_end > $window_start} {
  error "the road and window pins overlap at [format %.2f $road_end] um"
}
place_row [list clk] [expr {($road_end + $window_start) / 2}] 0
place_row $window $window_start $window_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports left out of the pin plan: $unplaced"
}

# SCAN SWAP
set scan_enable scan_en
source $::env(FLOW_COMMON)/scan_swap.tcl

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# POWER GRID
# Rails on met1 and straps on met4, which are the partition's supply pins.
# The top joins them from met5.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid core -layers {met1 met4}
pdngen

save_stage floorplan
report_stage floorplan {} 0
