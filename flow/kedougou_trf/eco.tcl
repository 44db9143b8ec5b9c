# TIMING ECO ON THE ROUTED DESIGN
source $::env(FLOW_COMMON)/setup.tcl
open_stage droute
set block [ord::get_db_block]

# TARGETS
# Setup is aimed 150 ps past zero and hold 50 ps. Sign-off's extraction read
# hold 30 ps lower than this one on the memory address pins behind the
# clock delay cells, and setup up to 60 ps lower on the top's own paths.
# New cells' wires are known only once routed, so each round ends with
# routing and extraction.
set setup_target 0.15
set hold_target 0.05
set rounds 3
set delay_cell sky130_fd_sc_hd__buf_1

# Buffers that may be resized among each other. Wider ones are left out:
# with the other cells locked, they can land far from their nets.
set buffer_cells {}
foreach name {buf_1 buf_2 buf_4 clkbuf_1 clkbuf_2 clkbuf_4 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1} {
  lappend buffer_cells sky130_fd_sc_hd__$name
}

proc slack_at {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

proc score {pin} {
  expr {min([slack_at $pin max] - $::setup_target, [slack_at $pin min] - $::hold_target)}
}

proc endpoints_below {side target} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  return [lsort -unique $ends]
}

# Buffers on the worst setup and hold paths into a pin
proc path_buffers {pin} {
  set cells {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
    if {$path eq ""} continue
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [get_property $inst ref_name] in $::buffer_cells
          && ![[$::block findInst [get_full_name $inst]] isDoNotTouch]} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

# Resizes the buffers into a pin, one at a time, while that raises the
# lesser of its setup and hold slack over the targets and no other end
# falls below them. Returns the changes as {cell old_master}.
proc balance {pin} {
  set changes {}
  for {set step 0} {$step < 6} {incr step} {
    set best [score $pin]
    set setup_floor [expr {min([sta::worst_slack -max], $::setup_target)}]
    set hold_floor [expr {min([sta::worst_slack -min], $::hold_target)}]
    set move {}
    foreach cell [path_buffers $pin] {
      set original [get_property $cell ref_name]
      foreach master $::buffer_cells {
        if {$master eq $original} continue
        replace_cell $cell $master
        set value [score $pin]
        if {$value > $best + 0.0005 && [sta::worst_slack -max] >= $setup_floor &&
            [sta::worst_slack -min] >= $hold_floor} {
          set best $value
          set move [list $cell $master $original]
        }
      }
      replace_cell $cell $original
    }
    if {![llength $move]} break
    lassign $move cell master original
    replace_cell $cell $master
    lappend changes [list $cell $original]
  }
  return $changes
}

# A delay cell in front of a pin that misses hold, with the buffers around it
# resized; taken out again if that does not raise the pin's slack.
proc add_delay_cell {pin name} {
  # The nets into the memories' capture registers are kept.
  if {[[$::block findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
    puts [format "ECO: %s left at hold %.3f on a kept net" [get_full_name $pin] [slack_at $pin min]]
    return
  }
  set start [score $pin]
  set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $pin \
    -buffer_name $name -net_name $name]
  set changes [balance $pin]
  if {[score $pin] > $start} {
    puts [format "ECO: %s setup %.3f hold %.3f with %s" [get_full_name $pin] [slack_at $pin max] \
      [slack_at $pin min] [get_full_name $cell]]
    return
  }
  foreach change [lreverse $changes] {
    replace_cell {*}$change
  }
  set inst [$::block findInst [get_full_name $cell]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts [format "ECO: %s left at setup %.3f hold %.3f" [get_full_name $pin] [slack_at $pin max] [slack_at $pin min]]
}

# A net's pins, with their cells' masters and places
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# Masters of the cells and pins of the nets, before an edit
proc take_snapshot {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [pin_list $net]
    }
  }
  return [list $masters $nets]
}

# Only new and resized cells may move.
proc legalize_changed {snapshot} {
  set masters [lindex $snapshot 0]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    # Tie cells stay free, since the legalizer keeps a locked cell's
    # padding from a new neighbour only by moving the tie cell.
    if {$master eq "sky130_fd_sc_hd__conb_1"} continue
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Wires of the nets whose pins changed or moved are taken out; returns
# their count.
proc release_changed_nets {snapshot} {
  set before [lindex $snapshot 1]
  set touched 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_list $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
}

proc route_again {} {
  global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
  detailed_route -output_drc $::build/reports/eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer $::top_layer -verbose 1
}

# The port budgets count from the mean clock arrival at the registers, which
# the extracted wires place.
extract_corners eco
read_constraints 1

set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file delete $build/reports/eco_drc.rpt

# LONG CLOCK LEAVES
# A leaf of the tree whose route came out long can leave its registers'
# clock pins over sign-off's 150 ps at the typical corner (0.31 ns at ss on
# 11 pins in R34, behind a leaf that reached round u_quadrant3's corner).
# The leaf's sinks nearer its farthest one move to a copy of its buffer,
# driven from the same net and placed among them, so that their clock
# keeps its depth in the tree.
proc sink_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])} }]
}

set dbu [$block getDbUnitsPerMicron]
set snapshot [take_snapshot]
global_route -start_incremental
set leaves 0
foreach net [$block getNets] {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]] || [llength $sinks] < 2} continue
  set names [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set pins [get_pins [lmap name $names { string map {[ \\[ ] \\]} $name }]]
  set slew [sink_slew $pins]
  if {$slew <= $clock_delay_max_slew} continue

  # Sinks nearer the farthest one than the buffer
  lassign [[$driver getInst] getLocation] x0 y0
  set distance -1
  foreach iterm $sinks name $names {
    lassign [[$iterm getInst] getLocation] x y
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$d > $distance} {
      set distance $d
      lassign [list $x $y] x1 y1
    }
  }
  set moved {}
  set xs {}
  set ys {}
  foreach iterm $sinks name $names {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
      lappend moved [string map {[ \\[ ] \\]} $name]
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
    }
  }
  if {[llength $moved] == [llength $sinks]} {
    puts [format "ECO clock leaf %s: %.3f ns at its sinks, which stand together" [$net getName] $slew]
    continue
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set master [[[$driver getInst] getMaster] getName]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $moved] -load_pins_on_diff_nets \
    -buffer_name [[$driver getInst] getName]_far -net_name [$net getName]_far -location $location]
  set copy [$block findInst [get_full_name $cell]]
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $input
  puts [format "ECO clock leaf %s: %.3f ns at its sinks, %d of %d moved to %s" [$net getName] $slew \
    [llength $moved] [llength $sinks] [$copy getName]]
  incr leaves
}
legalize_changed $snapshot
puts "ECO clock leaves: $leaves split, [release_changed_nets $snapshot] nets to route again"
route_again
extract_corners eco
read_constraints 1

# CLOCKS AT THE PARTITIONS' BOUNDARIES
# The port budgets of a partition count from the mean clock arrival at its
# registers. The tree was balanced on estimated wires, which price the clock
# as met3. Routed on met3 to met5, the long branches come out faster, so a
# few of the top's leaves near the root clock their registers early. A top
# register on a partition's port path early by more than its tolerance, or
# a memory's shaped clock early against its capture registers by more than
# its own, gets a delay cell in front of its clock pins. The cell is chosen
# by the delay that it adds on estimated wires, against the gap on the
# extracted ones.
source [file join [file dirname [info script]] clock_branches.tcl]
set top_clock_pins [register_clock_pins]
set target [register_arrival]
set clock_delay_cells {}
foreach name {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1
              clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
  lappend clock_delay_cells sky130_fd_sc_hd__$name
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_quadrant"} {
    lappend partitions [$inst getName]
  }
}
source [file join [file dirname [info script]] memory_clocks.tcl]
set wrappers [memory_wrappers]
set partitions [lsort $partitions]

# A cell chosen on the estimated wires can fall short of its gap, so the
# boundaries are judged again on the new routes, and what is still early
# gets a second cell.
for {set boundary_pass 1} {$boundary_pass <= 2} {incr boundary_pass} {
  set target [register_arrival]
  # Each entry: name, clock pins, gap to its aim in ns, place for the cell
  set clock_gaps {}

  # A partition whose registers come more than its tolerance ahead of the
  # top's is delayed as a whole; its memories and port registers are then
  # aimed at the top's registers.
  set partition_aims {}
  foreach partition $partitions {
    set gap [expr {$target - [partition_arrival $partition]}]
    puts [format "Partition %s: registers %.3f ns before the top's" $partition $gap]
    if {$gap > $partition_tolerance} {
      lappend clock_gaps [list $partition/clk [get_pins $partition/clk] $gap [beside $partition clk]]
      dict set partition_aims $partition $target
    } else {
      dict set partition_aims $partition [partition_arrival $partition]
    }
  }

  # A top register that launches into a partition or captures from it, with
  # the least gap over the partitions that it meets
  set top_clock_names {}
  foreach name $top_clock_pins {
    dict set top_clock_names $name 1
  }
  set register_gaps {}
  foreach partition $partitions {
    set aim [dict get $partition_aims $partition]
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $partition/*] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -filter "direction == output" $partition/*]
    set ends [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      if {$cell eq ""} continue
      set name [get_full_name $cell]/CLK
      if {![dict exists $top_clock_names $name]} continue
      # The reset synchronizer is clocked early on purpose, for its branch.
      if {[string match $reset_launch [get_full_name $cell]]} continue
      set clock_pin [lindex [get_pins -of_objects $cell -filter "direction == input"] \
        [lsearch [lmap pin [get_pins -of_objects $cell -filter "direction == input"] { get_property $pin lib_pin_name }] CLK]]
      set gap [expr {$aim - [get_property $clock_pin arrival_max_rise]}]
      if {![dict exists $register_gaps $name]} {
        dict set register_gaps $name [list $clock_pin $gap $partition $gap]
      } else {
        lassign [dict get $register_gaps $name] pin least nearest greatest
        if {$gap < $least} {
          set least $gap
          set nearest $partition
        }
        dict set register_gaps $name [list $clock_pin $least $nearest [expr {max($greatest, $gap)}]]
      }
    }
  }

  # A register that meets partitions with different aims, such as map_last,
  # is aimed midway between the nearest and the furthest, so that it stands
  # within the tolerance of both where it can.
  dict for {name entry} $register_gaps {
    lassign $entry clock_pin least nearest greatest
    dict set register_gaps $name [list $clock_pin [expr {($least + $greatest) / 2.0}] $nearest]
  }
  # The shaper's input is aimed the capture skew ahead of its capture
  # registers' early clock, where they will stand once their own delay
  # cells are in. An
  # early input is mended by a cell that drives the gate's B pin and the
  # chain's input together, a late one by a cell ahead of the registers'
  # clock buffer from the clock tree stage. The divided clock has no aim:
  # its same-edge hold at the memory is met by hold repair.
  proc capture_aim {wrapper} {
    global top_clock_pins register_gaps register_tolerance
    set times {}
    foreach name $top_clock_pins {
      if {![string match $wrapper.* $name] || [string match $wrapper.u_divider.* $name]} continue
      set time [arrival $name]
      if {[dict exists $register_gaps $name]} {
        set gap [lindex [dict get $register_gaps $name] 1]
        if {$gap > $register_tolerance} {
          set time [expr {$time + $gap}]
        }
      }
      lappend times $time
    }
    if {![llength $times]} {
      error "$wrapper: no capture register found"
    }
    return [mean $times]
  }

  # The input pins of the capture registers' clock buffers, or the
  # registers' own clock pins where the clock tree stage gave them none
  proc capture_clock_input {wrapper} {
    set pins [lsearch -all -inline -glob $::top_clock_pins $wrapper.road_word_q*]
    set buffers {}
    foreach pin $pins {
      set driver [driver_of [[[$::block findInst [string range $pin 0 end-4]] findITerm CLK] getNet]]
      if {$driver eq "" || ![string match $wrapper.capture_clock* [[$driver getInst] getName]]} {
        return [get_pins $pins]
      }
      dict set buffers [[$driver getInst] getName] 1
    }
    return [get_pins [lmap name [dict keys $buffers] { string cat $name /A }]]
  }

  set shaped_aims {}
  foreach wrapper $wrappers {
    set aim [expr {[capture_aim $wrapper] * $capture_early_ratio - $capture_skew}]
    # Where the capture registers stand late, the shaped rise would lead the
    # partition's registers too far for the partition's road outputs. It is
    # then held to the lead limit, at the cost of some capture skew.
    regexp {_q([0-9]+)_} $wrapper -> quadrant
    set gate_delay [expr {[arrival $wrapper.u_sram/clk1] - [arrival $wrapper.u_shaper.u_gate/B]}]
    set floor [expr {[dict get $partition_aims u_quadrant$quadrant] - $memory_lead_limit - $gate_delay}]
    if {$floor > $aim} {
      puts [format "Memory %s: shaper's aim %.3f raised to %.3f by the lead limit" $wrapper $aim $floor]
      set aim $floor
    }
    dict set shaped_aims $wrapper $aim
    set gap [expr {$aim - [arrival $wrapper.u_shaper.u_gate/B]}]
    puts [format "Memory %s: shaper's input %.3f ns before its aim of %.3f" $wrapper $gap $aim]
    if {$gap > $memory_tolerance} {
      lappend clock_gaps [list "$wrapper shaper" \
        [get_pins [list $wrapper.u_shaper.u_gate/B $wrapper.u_shaper.u_delay0/A]] $gap \
        [beside $wrapper.u_sram clk1]]
    } elseif {$gap < -$capture_tolerance} {
      set loads [capture_clock_input $wrapper]
      set cell [get_cells -of_objects [lindex $loads 0]]
      lassign [[$block findInst [get_full_name $cell]] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      lappend clock_gaps [list "$wrapper capture" $loads [expr {-$gap}] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    }
  }

  # Early registers on one leaf share a delay cell, placed at their middle and
  # sized for the least of their gaps. Registers whose gaps spread wider than
  # the tolerance get a cell for each band of gaps, since one cell sized for
  # the least would leave the others early. A leaf can serve the capture
  # registers of two memories across a word channel, and one cell for both
  # found no size within its slew limit, so each memory's are taken apart.
  set leaves {}
  dict for {name entry} $register_gaps {
    lassign $entry clock_pin gap partition
    if {$gap > $register_tolerance} {
      puts [format "Register %s: %.3f ns before %s's registers" $name $gap $partition]
      set leaf [get_full_name [get_nets -of_objects $clock_pin]]
      if {[regexp {^(u_road_ram_q[0-9]+_l[0-9]+)\.} $name -> wrapper]} {
        append leaf " $wrapper"
      }
      dict lappend leaves $leaf [list $name $clock_pin $gap]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf registers} $leaves {
    set bands {}
    foreach register [lsort -real -index 2 $registers] {
      if {![llength $bands] || [lindex $register 2] - [lindex $bands end 0 2] > $register_tolerance} {
        lappend bands {}
      }
      lset bands end [concat [lindex $bands end] [list $register]]
    }
    foreach band $bands {
      set pins {}
      set gaps {}
      set xs {}
      set ys {}
      foreach register $band {
        lassign $register name clock_pin gap
        lappend pins $clock_pin
        lappend gaps $gap
        lassign [[$block findInst [string range $name 0 end-4]] getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
      lappend clock_gaps [list "$leaf ([llength $pins] registers)" $pins [tcl::mathfunc::min {*}$gaps] \
        [list [mean $xs] [mean $ys]]]
    }
  }
  puts "Clocks at the boundaries: [llength $clock_gaps] pins to delay"

  # The router takes the short nets behind these cells on met1 and met2,
  # whose resistance is nearly six times that of met3, on which the estimates
  # price clock wires. A cell chosen on met3 wires read 157 ps of slew at the
  # typical corner once routed, so the cells are chosen on met1 wires.
  if {[llength $clock_gaps]} {
    set snapshot [take_snapshot]
    global_route -start_incremental
    set_wire_rc -clock -layer met1
    estimate_parasitics -placement
    set count 0
    for {set index 0} {$index < [llength $clock_gaps]} {incr index} {
      lassign [lindex $clock_gaps $index] label loads gap location
      set load [lindex $loads 0]
      set before [get_property $load arrival_max_rise]
      set name eco_clock_delay$count
      incr count
      # A memory's shaper is freed for the new cell's wiring and kept again.
      set shaper [regexp {^(u_road_ram_q[0-9]+_l[0-9]+) shaper$} $label -> wrapper]
      if {$shaper} {
        free_shaper_inputs $wrapper 1
      }
      set cell [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -load_pins $loads \
        -load_pins_on_diff_nets -buffer_name $name -net_name $name -location $location]
      set best {}
      foreach master $clock_delay_cells {
        replace_cell $cell $master
        estimate_parasitics -placement
        set added [expr {[get_property $load arrival_max_rise] - $before}]
        set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max_rise }]]
        # Early breaks the earliest arrival that the budgets allow, late
        # only costs some of the slack of the paths that the pin launches.
        set error [expr {$added < $gap ? 2.0 * ($gap - $added) : $added - $gap}]
        if {$slew <= $clock_delay_max_slew && ($best eq "" || $error < [lindex $best 1])} {
          set best [list $master $error $added]
        }
      }
      if {$best eq "" || [lindex $best 1] >= 2.0 * $gap} {
        set buffer [$block findInst [get_full_name $cell]]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        if {$shaper} {
          free_shaper_inputs $wrapper 0
        }
        # Registers spread over a leaf can be too far apart for any cell's
        # slew; they are then tried again in two halves, split across the
        # wider side of their spread.
        if {$best eq "" && !$shaper && [llength $loads] > 3} {
          set placed {}
          foreach pin $loads {
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
            lappend placed [list $pin $x $y]
          }
          set xs [lmap entry $placed { lindex $entry 1 }]
          set ys [lmap entry $placed { lindex $entry 2 }]
          set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
          set placed [lsort -integer -index $axis $placed]
          set half [expr {[llength $placed] / 2}]
          foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] side {1 2} {
            set dbu [$block getDbUnitsPerMicron]
            set centre [list [expr {[mean [lmap entry $part { lindex $entry 1 }]] / $dbu}] \
              [expr {[mean [lmap entry $part { lindex $entry 2 }]] / $dbu}]]
            lappend clock_gaps [list "$label, part $side" [lmap entry $part { lindex $entry 0 }] $gap $centre]
          }
          puts [format "Clock %s: no cell within the slew limit, tried again in two parts" $label]
          continue
        }
        puts [format "Clock %s: left %.3f ns early" $label $gap]
        continue
      }
      replace_cell $cell [lindex $best 0]
      if {$shaper} {
        free_shaper_inputs $wrapper 0
      }
      puts [format "Clock %s: %s adds %.3f ns for a gap of %.3f" $label [lindex $best 0] [lindex $best 2] $gap]
    }
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    legalize_changed $snapshot
    puts "ECO boundary clocks: [release_changed_nets $snapshot] nets to route again"
    route_again
    extract_corners eco
    read_constraints 1
    foreach partition $partitions {
      puts [format "Partition %s: registers %.3f ns before the top's once routed" $partition \
        [expr {$target - [partition_arrival $partition]}]]
    }
    foreach wrapper $wrappers {
      puts [format "Memory %s: shaper's input %.3f ns before its aim once routed" $wrapper \
        [expr {[dict get $shaped_aims $wrapper] - [arrival $wrapper.u_shaper.u_gate/B]}]]
    }
    dict for {name entry} $register_gaps {
      lassign $entry clock_pin gap partition
      if {$gap > $register_tolerance} {
        puts [format "Register %s: %.3f ns before %s's registers once routed" $name \
          [expr {[partition_arrival $partition] - [get_property $clock_pin arrival_max_rise]}] $partition]
      }
    }
  }
}

proc below_targets {} {
  global setup_target hold_target
  expr {[llength [endpoints_below max $setup_target]] + [llength [endpoints_below min $hold_target]]}
}

# A round of timing repair, with the routing and extraction that follow it
proc timing_round {round} {
  global setup_target hold_target
  set setup_ends [endpoints_below max $setup_target]
  set hold_ends [endpoints_below min $hold_target]
  puts [format "ECO round %s: %d setup and %d hold endpoints below target, setup %.3f hold %.3f" $round \
    [llength $setup_ends] [llength $hold_ends] [sta::worst_slack -max] [sta::worst_slack -min]]

  set snapshot [take_snapshot]
  global_route -start_incremental

  # REPAIR
  if {[llength $setup_ends]} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[llength $hold_ends]} {
    repair_timing -hold -hold_margin $hold_target
  }
  foreach pin [lsort -unique [concat [endpoints_below max $setup_target] [endpoints_below min $hold_target]]] {
    balance $pin
  }
  set count 0
  foreach pin [endpoints_below min $hold_target] {
    add_delay_cell $pin eco${round}_hold$count
    incr count
  }

  legalize_changed $snapshot
  puts "ECO round $round: [release_changed_nets $snapshot] nets to route again"

  route_again
  extract_corners eco
}

# The first round routes even with nothing to mend, which checks the
# routes as they came.
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1 && ![below_targets]} break
  timing_round $round
}

# SLEW AND MEMORY ANTENNAS
# The buffers that timing repair adds after the design rules are repaired,
# and the antenna repeaters, can pass the slew limit once their wires are
# extracted.
#
# A memory input counts a gate area of 0.06, so one via4 cut over the met4
# piece that reaches it already breaks the cut ratio of 6 (10.67), and a
# diode on the long wire can't cure it. Each such pin gets a buffer right
# beside it instead: the short net to the pin stays below met4, and the
# long wire ends at the buffer's input, which the antenna repair guards.
set antenna_buffer sky130_fd_sc_hd__buf_4
set antenna_offset 2.0

proc violating_block_pins {report_file} {
  set pins {}
  set pin ""
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins $pin
      }
    }
  }
  close $report
  return [lsort -unique $pins]
}

# Place just outside the block's edge nearest to the pin, in microns
proc beside_pin {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set dbu [$::block getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $::antenna_offset - 3.0}] $y] \
    [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $::antenna_offset}] $y] \
    [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $::antenna_offset - 2.72}]] \
    [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $::antenna_offset}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

check_antennas -report_file $build/reports/eco_antennas_timing.rpt
set memory_pins [violating_block_pins $build/reports/eco_antennas_timing.rpt]
puts "ECO: [llength $memory_pins] block pins over the antenna limits: $memory_pins"

puts "ECO: [sta::max_slew_violation_count] pins over the slew limit"
set snapshot [take_snapshot]
global_route -start_incremental
repair_design
set count 0
foreach pin $memory_pins {
  set load [get_pins [string map {[ \\[ ] \\]} $pin]]
  set cell [insert_buffer -buffer_cell $antenna_buffer -load_pins $load -location [beside_pin $pin] \
    -buffer_name eco_antenna$count -net_name eco_antenna$count]
  puts "ECO: [get_full_name $cell] drives $pin"
  incr count
}
legalize_changed $snapshot
puts "ECO slew and antennas: [release_changed_nets $snapshot] nets to route again"
route_again

# The new routes are checked for antennas once more.
if {[check_antennas] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
}
extract_corners eco

# REMAINING SLEW
# Buffers that the repair places beside the memories can land some rows
# away. The buffers and inverters that drive the pins still over the limit
# are widened in place instead. Where the driver is already among the
# widest, the slew comes from the wire, and a repeater halfway to the pin
# takes it.
# The SDC's limit of 0.75 ns, less the margin. test_mode is held low by case
# analysis, which leaves its nets without a slew, while sign-off checks their
# slew all the same (0.77 ns at two partition pins in R16).
set_max_transition [expr {0.75 * (1.0 - $eco_slew_margin)}] [current_design]
unset_case_analysis [get_ports test_mode]
# A driver widened in one round can leave its far pins over the limit (the
# partitions' test_mode pins kept 0.76 ns in R28), so a second round puts a
# repeater halfway to them, and a third takes what is left.
set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $build/reports/eco_slew.rpt
  set report [open $build/reports/eco_slew.rpt]
  set drivers {}
  set far_pins {}
  set stranded {}
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    # Antenna diodes and load gates on a long wire follow its other pins.
    # Once repeaters have taken those pins, one left over the limit guards
    # only the wire that leads to it: it is taken out, and the antenna
    # check after routing puts in what the new wires need.
    if {[regexp {^(ANTENNA_|antload)} $name]} {
      if {$round > 1} {
        dict set stranded [string range $name 0 [expr {[string last / $name] - 1}]] 1
      }
      continue
    }
    # A port over the limit has no driver here to widen.
    set load [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$load eq ""} continue
    set pin $load
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    # The memory clock cells and their nets stay as they are.
    if {[[$block findInst [get_full_name $cell]] isDoNotTouch]
        || [[$block findNet [get_full_name [get_nets -of_objects $pin]]] isDoNotTouch]} {
      puts "ECO: $name over the slew limit behind [get_full_name $cell], which is kept"
      continue
    }
    # The widest buffers, and the delay cells that hold repair leaves on a
    # long wire (0.76 ns at sign-off behind a clkdlybuf4s25_2 in R33), get
    # a repeater halfway to the far pin.
    set master [get_property $cell ref_name]
    if {[regexp {__(clk)?buf_[124]$} $master]} {
      dict set drivers [get_full_name $cell] sky130_fd_sc_hd__buf_8
    } elseif {[regexp {__(clk)?inv_[124]$} $master]} {
      dict set drivers [get_full_name $cell] sky130_fd_sc_hd__inv_8
    } elseif {[regexp {__(clk)?buf_[68]$} $master]} {
      dict set drivers [get_full_name $cell] sky130_fd_sc_hd__buf_12
    } elseif {[regexp {__(clk)?inv_[68]$} $master]} {
      dict set drivers [get_full_name $cell] sky130_fd_sc_hd__inv_12
    } elseif {$load ne $pin && ![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      dict set far_pins $name [list $load [get_full_name $cell]]
    }
  }
  close $report
  if {![llength $drivers] && ![dict size $far_pins] && ![dict size $stranded]} break
  set snapshot [take_snapshot]
  global_route -start_incremental
  foreach name [dict keys $stranded] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    puts "ECO: $name taken out, over the slew limit at the end of a repeated wire"
  }
  dict for {name master} $drivers {
    puts "ECO: $name widened to $master"
    replace_cell [get_cells $name] $master
  }
  dict for {name entry} $far_pins {
    lassign $entry load driver
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    lassign [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getAvgXY] found x y
    lassign [[$block findInst $driver] getLocation] driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load -location $location \
      -buffer_name eco_repeater$repeaters -net_name eco_repeater$repeaters]
    puts "ECO: [get_full_name $cell] halfway from $driver to $name"
    incr repeaters
  }
  legalize_changed $snapshot
  puts "ECO slew: [release_changed_nets $snapshot] nets to route again"
  route_again
  # A repeater's new wire to a partition pin broke the met4 antenna ratio
  # by 1% at sign-off while the flow's check passed, so such wires are
  # repaired with the margin of global routing, as are wires that lost
  # their antenna cells.
  if {[dict size $far_pins] || [dict size $stranded]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $build/reports/eco_drc.rpt \
      -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
  }
  extract_corners eco
}
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports test_mode]

# CLOSING ROUNDS
# The slew and antenna repairs resize and add buffers on timed paths, so the
# timing is mended once more where they cost it.
for {set round 1} {$round <= 2} {incr round} {
  if {![below_targets]} break
  timing_round closing$round
}

# CHECKS
# The memories' clock cells are the last stage's to change, so they are
# checked here, before the database is saved.
check_memory_clock_cells
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
save_stage eco
set report [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
report_stage eco [list drc $violations antennas $antennas]
