# TIMING ECO ON THE ROUTED DESIGN
source $::env(FLOW_COMMON)/setup.tcl
open_stage droute
set block [ord::get_db_block]

# TARGETS
# Setup and hold are aimed 10 ps past zero, which covers the difference
# between this extraction and sign-off's. New cells' wires are known only
# once routed, so each round ends with routing and extraction.
set setup_target 0.01
set hold_target 0.01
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
      if {$inst ne "" && [get_property $inst ref_name] in $::buffer_cells} {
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

for {set round 1} {$round <= $rounds} {incr round} {
  set setup_ends [endpoints_below max $setup_target]
  set hold_ends [endpoints_below min $hold_target]
  puts [format "ECO round %d: %d setup and %d hold endpoints below target, setup %.3f hold %.3f" $round \
    [llength $setup_ends] [llength $hold_ends] [sta::worst_slack -max] [sta::worst_slack -min]]
  # The first round routes even with nothing to mend, which checks the
  # routes as they came.
  if {$round > 1 && ![llength $setup_ends] && ![llength $hold_ends]} break

  # SNAPSHOT
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [pin_list $net]
    }
  }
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

  # LEGAL PLACES
  # Only new and resized cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # TOUCHED NETS
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_list $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "ECO round $round: $touched nets to route again"

  # ROUTES
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
  extract_corners eco
}

# CHECKS
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
save_stage eco
set report [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
report_stage eco [list drc $violations antennas $antennas]
