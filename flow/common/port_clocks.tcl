# CLOCK ARRIVAL AT THE PARTITIONS' BOUNDARIES
# A partition's port budgets count from the mean clock arrival at its own
# registers, so the registers and memory clock pins at the far end of its
# port paths in the assembly are held to that mean.
set ::env(FLAT_MODE) func
source $::env(FLOW_COMMON)/flat_load.tcl
set out $::env(FLAT_OUT)

# A further constraint file, such as the self-test's
if {[info exists ::env(PORT_CLOCKS_SDC)] && $::env(PORT_CLOCKS_SDC) ne ""} {
  read_sdc $::env(PORT_CLOCKS_SDC)
}

# Clock gates and registers of another clock are listed but not held to a
# limit: a gate's clock pin lies ahead of the leaves it drives, and the
# crossings between clk and cfg_clk are timed without clock latency.
set register_limit 0.30
set memory_limit 0.50

# The register that launches the reset branch to the partitions is clocked
# early on purpose, since the branch crosses the die, and is listed without
# a limit. Its reset reaches the partitions' registers more than 2 ns after
# their hold edge, which flat timing reports for each context.
set reset_launch {u_clk_reset.retime2*/CLK}
set clock [get_clocks clk]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

# SINKS
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] $pin
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# The session reads no LEF, so the memories are known by their library.
set memory_libs [lmap file $::env(FLAT_SRAM_LIB) {file normalize $file}]
set memory_cells {}
foreach library [get_libs *] {
  if {[file normalize [$library filename]] in $memory_libs} {
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend memory_cells [get_name $cell]
    }
  }
}
if {![llength $memory_cells]} {
  error "no memory cell found in $::env(FLAT_SRAM_LIB)"
}

# Midway between the early and the late arrival of the rising edge, as the
# partition's own budgets count it; "other" where only another clock or the
# falling edge arrives, and empty where no clock does. A memory's port clocks
# rise with clk, so their rise counts as clk's.
set arrivals {}
proc arrival {pin} {
  global arrivals rise
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp {\((?:clk|clk_sram_p[01]_q[0-9]+_l[0-9]+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      dict set arrivals $name [expr {($early + $late) / 2.0 - $rise}]
    } elseif {[regexp { [rf] -?[0-9.]+:-?[0-9.]+} $text]} {
      dict set arrivals $name other
    } else {
      dict set arrivals $name ""
    }
  }
  return [dict get $arrivals $name]
}

# Register clock pins at the far end of a path: the pin itself where the walk
# stopped on a clock pin, else the clock pin of the pin's setup or recovery
# check. Ports, antenna diodes and pins held by a constant check nothing.
proc clock_pins_of {pins} {
  global clock_pins
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      dict set found $name $pin
      continue
    }
    foreach edge [get_timing_edges -to $pin] {
      if {[$edge role] in {setup recovery}} {
        set from [$edge from_pin]
        dict set found [get_full_name $from] $from
      }
    }
  }
  return $found
}

proc kind {name pin inside} {
  global clock_pins memory_cells
  if {[get_property [get_property $pin instance] ref_name] in $memory_cells} {
    return memory
  }
  if {![dict exists $clock_pins $name]} {
    return gate
  }
  if {[string first $inside/ $name] == 0} {
    return port
  }
  if {[regexp {^u_road_ram_q[0-9]+_l[0-9]+\.road_word_q} $name]} {
    return capture
  }
  if {[string match $::reset_launch $name]} {
    return reset
  }
  return top
}

# BOUNDARY OF EACH PARTITION
# An input whose fanout reaches register clock pins is the partition's clock
# and carries no data path.
set partitions [get_cells -filter "ref_name == trf_quadrant" *]
if {![llength $partitions]} {
  error "no partition instance found"
}
set summary {}
set unread {}
foreach instance $partitions {
  set inside [get_full_name $instance]
  set data_inputs {}
  foreach pin [get_pins -filter "direction == input" $inside/*] {
    set clock_input 0
    foreach end [get_fanout -from $pin -endpoints_only] {
      if {[dict exists $registers [get_full_name $end]]} {
        set clock_input 1
        break
      }
    }
    if {!$clock_input} {
      lappend data_inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $inside/*]
  set ends [concat \
    [get_fanin -to $data_inputs -startpoints_only] [get_fanout -from $data_inputs -endpoints_only] \
    [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]

  # Reference
  set own {}
  dict for {name pin} $registers {
    if {[string first $inside/ $name] == 0 && [kind $name $pin $inside] eq "port"} {
      set time [arrival $pin]
      if {$time eq ""} {
        dict set unread $name 1
      } elseif {$time ne "other"} {
        dict set own $name $time
      }
    }
  }
  if {![dict size $own]} {
    error "$inside: no register of its own"
  }
  set reference [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]

  # Boundary sinks by kind
  set groups [dict create own $own port {} top {} capture {} memory {} reset {} gate {} other {}]
  dict for {name pin} [clock_pins_of $ends] {
    set time [arrival $pin]
    if {$time eq ""} {
      dict set unread $name 1
    } elseif {$time eq "other"} {
      dict set groups other $name ""
    } else {
      dict set groups [kind $name $pin $inside] $name $time
    }
  }
  dict set summary $inside [list $reference $groups [llength $data_inputs] [llength $outputs]]
}

# REPORT
# The memories' capture registers are clocked late on purpose, for the read
# of port 1 (the capture skew of the layout), and their road words reach the
# partitions with most of the period to spare, as the flat budgets check
# shows. They are held to the limit on the early side only, where hold at
# the partition's pins is at stake.
set labels {own "own registers" port "port registers" top "top registers" capture "capture registers"
  memory "memory clock pins" reset "reset launch" gate "clock gates" other "other registers"}
set limits [dict create port $register_limit top $register_limit capture $register_limit memory $memory_limit]
set report [open $out w]
puts $report "port clocks $::env(FLAT_CORNER): clock arrival of clk in ns, midway between early and late"
puts $report "limits: registers on boundary paths within $register_limit ns of the reference, memory clock pins within $memory_limit ns"
puts $report ""
puts $report [format "%-12s %-18s %6s %8s %8s %8s %9s %6s  %s" instance group pins mean min max deviation limit result]

set failed 0
set worst_excess -1e9
set worst_line "none"
set misses {}
dict for {inside entry} $summary {
  lassign $entry reference groups inputs outputs
  set boundary 0
  foreach group {own port top capture memory reset gate other} {
    set pins [dict get $groups $group]
    set times [lsearch -all -inline -not [dict values $pins] {}]
    if {$group in {port top capture memory}} {
      incr boundary [dict size $pins]
    }
    if {![llength $times]} {
      puts $report [format "%-12s %-18s %6d %8s %8s %8s %9s %6s  %s" $inside [dict get $labels $group] \
        [dict size $pins] - - - - - -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set deviation 0.0
    dict for {name time} $pins {
      if {$time eq ""} continue
      set off [expr {$time - $reference}]
      if {abs($off) > abs($deviation)} {
        set deviation $off
      }
      if {[dict exists $limits $group]} {
        set excess [expr {($group eq "capture" ? -$off : abs($off)) - [dict get $limits $group]}]
        if {$excess > 0} {
          lappend misses [list [expr {abs($off)}] $off $inside [dict get $labels $group] $name]
        }
        if {$excess > $worst_excess} {
          set worst_excess $excess
          set worst_line [format "%s %+.3f ns (%s of %s, limit %.2f)" $name $off \
            [dict get $labels $group] $inside [dict get $limits $group]]
        }
      }
    }
    if {[dict exists $limits $group]} {
      set limit [format %.2f [dict get $limits $group]]
      set early [tcl::mathfunc::min {*}[lmap time $times { expr {$time - $reference} }]]
      set result [expr {($group eq "capture" ? -$early : abs($deviation)) > [dict get $limits $group] ? "miss" : "met"}]
    } else {
      set limit -
      set result -
    }
    puts $report [format "%-12s %-18s %6d %8.3f %8.3f %8.3f %+9.3f %6s  %s" $inside [dict get $labels $group] \
      [dict size $pins] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $deviation $limit $result]
  }
  puts $report [format "%-12s %-18s %6s %8.3f   (%d data inputs, %d outputs)" $inside reference - $reference $inputs $outputs]
  puts $report ""
  if {$boundary == 0} {
    puts $report "error $inside: no register or memory clock pin on a boundary path"
    set failed 1
  }
}

foreach name [lsort [dict keys $unread]] {
  puts $report "error no arrival of the rising edge of clk at $name"
  set failed 1
}
foreach miss [lsort -real -decreasing -index 0 $misses] {
  lassign $miss size off inside group name
  puts $report [format "miss %+.3f %s %s %s" $off $inside $group $name]
}
if {[llength $misses]} {
  set failed 1
}
set errors [expr {[dict size $unread] ? ", [dict size $unread] pins without an arrival" : ""}]
puts $report "[expr {$failed ? "FAIL" : "PASS"}] worst $worst_line$errors"
close $report
if {$failed} {
  exit 1
}
