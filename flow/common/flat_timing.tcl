# FLAT TIMING OF THE ASSEMBLY
source $::env(FLOW_COMMON)/flat_load.tcl

# A further constraint file, such as the self-test's
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set out $::env(FLAT_OUT)

# WHOLE ASSEMBLY
set report [open $out w]
set whole_setup [sta::worst_slack -max]
set whole_hold [sta::worst_slack -min]
puts $report [format "flat %s %s setup %.3f tns %.3f hold %.3f" $mode $corner $whole_setup \
  [sta::total_negative_slack -max] $whole_hold]

# ACROSS EACH BOUNDARY
# Paths into a partition end on its registers and start outside it; paths
# out of it start on its registers. Each context is reported alone, since
# the four instances see different wires at the top.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach instance $partitions {
  set inside [get_full_name $instance]
  set pins [get_pins $inside/*]
  set inputs [get_pins -filter "direction == input" $inside/*]
  set outputs [get_pins -filter "direction == output" $inside/*]
  puts $report "context $inside in_setup [worst max -through $inputs]"
  puts $report "context $inside in_hold [worst min -through $inputs]"
  puts $report "context $inside out_setup [worst max -through $outputs]"
  puts $report "context $inside out_hold [worst min -through $outputs]"
}

# PORT BUDGETS SEEN FLAT
# Each port group's data, counted the way the partition's budgets count them:
# an input's arrival at the first cell inside, and an output's required time
# at its last cell inside, both from the mean clock arrival at the instance's
# registers.
set groups {
  road_def input {road_def*}
  map input {map_* sl_mask*}
  reset input {rst_n}
  test input {test_mode scan_en}
  scan_in input {scan_in*}
  results output {cand_* road_read road_word*}
  scan_out output {scan_out*}
}
set period [get_property [get_clocks clk] period]
puts $report [format "period %.3f" $period]
set setup_uncertainty 0.27
set hold_uncertainty 0.05

# Mean early and late clock arrival at the instance's registers. The budgets
# count from a register near the mean, whose early arrival launches an
# input's hold path and whose late arrival its setup path; for an output the
# other way round.
proc mean_register_clock {inside} {
  set early_total 0.0
  set late_total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {![string match $inside/* [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[scan [lindex [split [string trim $text] "\n"] 0] "(clk ^) r %f:%f" early late] != 2} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    set early_total [expr {$early_total + $early}]
    set late_total [expr {$late_total + $late}]
    incr count
  }
  if {$count == 0} {
    error "no registers in $inside"
  }
  return [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

# Times at a pin, one list per launching edge and transition: {early late}
# from report_arrival, {hold setup} from report_required
proc pin_times {command pin} {
  with_output_to_variable text {$command -digits 6 $pin}
  set times {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $line]} {
      # no clock: a constant or an unclocked port, which no budget covers
      continue
    }
    if {![regexp {^\(clk [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> a b c d]} {
      error "[get_full_name $pin]: unread line '$line'"
    }
    foreach {first second} [list $a $b $c $d] {
      if {$first ne "---"} {
        lappend times [list $first $second]
      }
    }
  }
  return $times
}

# The cells at the boundary: an input's loads inside the instance, or an
# output's driver inside it
proc boundary_pins {pin direction} {
  set net [get_nets [get_full_name $pin]]
  if {$direction eq "input"} {
    return [get_pins -of_objects $net -filter "direction == input"]
  }
  return [get_pins -of_objects $net -filter "direction == output"]
}

foreach instance $partitions {
  set inside [get_full_name $instance]
  lassign [mean_register_clock $inside] mean_early mean_late
  puts $report [format "clock %s mean_register_arrival %.3f %.3f" $inside $mean_early $mean_late]
  foreach {group direction patterns} $groups {
    set late ""
    set early ""
    set setup ""
    set hold ""
    foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $inside/ $pattern }]] {
      foreach cell_pin [boundary_pins $pin $direction] {
        if {$direction eq "input"} {
          set times [pin_times report_arrival $cell_pin]
          set seen_late [lmap time $times { expr {[lindex $time 1] - $mean_late} }]
          set seen_early [lmap time $times { expr {[lindex $time 0] - $mean_early} }]
        } else {
          set times [pin_times report_required $cell_pin]
          set seen_late [lmap time $times { expr {$period + $mean_early - $setup_uncertainty - [lindex $time 1]} }]
          set seen_early [lmap time $times { expr {$mean_late + $hold_uncertainty - [lindex $time 0]} }]
        }
        if {[llength $times] == 0} {
          continue
        }
        set worst_late [tcl::mathfunc::max {*}$seen_late]
        set worst_early [tcl::mathfunc::min {*}$seen_early]
        if {$late eq "" || $worst_late > [lindex $late 0]} {
          set late [list $worst_late [get_full_name $pin]]
        }
        if {$early eq "" || $worst_early < [lindex $early 0]} {
          set early [list $worst_early [get_full_name $pin]]
        }
        set slack [get_property $cell_pin slack_max]
        if {$setup eq "" || $slack < $setup} {
          set setup $slack
        }
        set slack [get_property $cell_pin slack_min]
        if {$hold eq "" || $slack < $hold} {
          set hold $slack
        }
      }
    }
    if {$late eq ""} {
      puts $report "group $inside $group $direction unconstrained"
      continue
    }
    puts $report [format "group %s %s %s max %.3f %.1f%% %s min %.3f %.1f%% %s setup %.3f hold %.3f" \
      $inside $group $direction [lindex $late 0] [expr {100 * [lindex $late 0] / $period}] [lindex $late 1] \
      [lindex $early 0] [expr {100 * [lindex $early 0] / $period}] [lindex $early 1] $setup $hold]
  }
}
close $report


report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file rootname $out].setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file rootname $out].hold.txt

# A miss anywhere in the assembly fails the run.
if {$whole_setup < 0 || $whole_hold < 0} {
  error [format "flat %s %s: setup %.3f, hold %.3f" $mode $corner $whole_setup $whole_hold]
}
