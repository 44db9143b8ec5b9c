# EDGES OF THE MEMORY PORT CLOCKS
# The constraints define each memory's port clocks by their edges: the
# shaped clock rises and falls from one rise of clk, the divided clock rises
# and falls on alternate rises. Here the edges that the timer propagates for
# those clocks are compared, at every memory clock pin, with the edges that
# clk itself makes through the routed cells and extracted wires once the
# generated clocks are taken away. One corner is loaded in each session.
source $::env(FLOW_COMMON)/setup.tcl
set corner $::env(EDGES_CORNER)
set out $::env(EDGES_OUT)
set corners [list $corner]
set name [string toupper $corner]
set tolerance 0.005

read_libraries
read_db $build/final.odb
source [file join [file dirname [info script]] memory_clocks.tcl]
check_memory_clock_cells

extract_parasitics -ext_model_file $::env(FLOW_RCX_$name)
write_spef $build/edges_$corner.spef
read_spef $build/edges_$corner.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Arrivals at a pin by clock edge: {clock edge} to {rise_early rise_late
# fall_early fall_late}, with an empty string where the timer prints ---.
# Any line of another form fails the run, but the tool's own messages.
proc arrivals_at {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} continue
    set number {(-?[0-9.]+|---)}
    if {![regexp "^\\((\\S+) (\\^|v)\\) r $number:$number f $number:$number\$" $line -> \
        clock edge rise_early rise_late fall_early fall_late]} {
      error "$pin: unparsed arrival line '$line'"
    }
    set times [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
      expr {$time eq "---" ? "" : $time}
    }]
    dict set found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]] $times
  }
  return $found
}

# Early and late times of one transition after one clock edge
proc edge_times {arrivals clock edge transition pin} {
  set key [list $clock $edge]
  if {![dict exists $arrivals $key]} {
    error "$pin: no arrival after the $edge of $clock"
  }
  set times [dict get $arrivals $key]
  set pair [expr {$transition eq "rise" ? [lrange $times 0 1] : [lrange $times 2 3]}]
  if {[lindex $pair 0] eq "" || [lindex $pair 1] eq ""} {
    error "$pin: no $transition after the $edge of $clock"
  }
  return $pair
}

set wrappers [memory_wrappers]

# TIMER'S EDGES
# Only the memory's own port clock may reach each pin. Should clk reach it
# as well, its falling edge would clock the memory.
set timed {}
foreach wrapper $wrappers {
  set id [string range $wrapper [string length u_road_ram_] end]
  foreach {pin clock} [list clk1 clk_sram_p1_$id clk0 clk_sram_p0_$id] {
    set full $wrapper.u_sram/$pin
    set arrivals [arrivals_at $full]
    foreach key [dict keys $arrivals] {
      if {[lindex $key 0] ne $clock} {
        error "$full: [lindex $key 0] arrives besides $clock"
      }
    }
    dict set timed $full [list [edge_times $arrivals $clock rise rise $full] \
      [edge_times $arrivals $clock fall fall $full]]
  }
}

# CIRCUIT'S EDGES
# Without the generated clocks, clk runs through the gate and the chain as
# through any clock cells and through the divider's register as data. The
# rise at a clk1 pin follows a rise of clk through the gate's B pin, its
# fall the same rise through the chain and the gate's A_N pin. A clk0 pin
# rises after one rise of clk and falls after the next.
delete_generated_clock [get_clocks clk_sram_*]
set report [open $out w]
puts $report "memory clock edges $corner: arrival after the rise of clk at its pin, early and late, in ns"
puts $report "timer: the generated clock's edges; circuit: the edges that clk makes without it; tolerance $tolerance ns"
puts $report ""
set failed 0
set rows {}
foreach wrapper $wrappers {
  # Rise to rise and rise to fall, pin by pin along the shaper
  set path {}
  foreach {pin transition} {u_shaper.u_gate/B rise u_shaper.u_delay0/A rise u_shaper.u_delay0/X rise
      u_shaper.u_delay1/X rise u_shaper.u_delay2/X rise u_shaper.u_delay3/X rise
      u_shaper.u_gate/X rise u_shaper.u_gate/X fall u_sram/clk1 rise u_sram/clk1 fall} {
    set full $wrapper.$pin
    lappend path $pin $transition [edge_times [arrivals_at $full] clk rise $transition $full]
  }
  puts $report "path $wrapper from clk ^"
  foreach {pin transition times} $path {
    puts $report [format "  %-22s %s %8.3f %8.3f" $pin $transition {*}$times]
  }
  set chain_start [lindex $path [expr {[lsearch -exact $path u_shaper.u_delay0/A] + 2}]]

  foreach pin {clk1 clk0} {
    set full $wrapper.u_sram/$pin
    lassign [dict get $timed $full] timer_rise timer_fall
    set arrivals [arrivals_at $full]
    set circuit_rise [edge_times $arrivals clk rise rise $full]
    set circuit_fall [edge_times $arrivals clk rise fall $full]
    if {$pin eq "clk0"} {
      set circuit_fall [lmap time $circuit_fall { expr {$time + $period} }]
      set cycle [expr {2 * $period}]
    } else {
      set cycle $period
    }
    set worst 0.0
    foreach timer [concat $timer_rise $timer_fall] circuit [concat $circuit_rise $circuit_fall] {
      if {abs($timer - $circuit) > abs($worst)} {
        set worst [expr {$timer - $circuit}]
      }
    }
    set high [expr {([tcl::mathop::+ {*}$timer_fall] - [tcl::mathop::+ {*}$timer_rise]) / 2.0}]
    set low [expr {$cycle - $high}]
    set result [expr {abs($worst) > $tolerance ? "miss" : "met"}]
    if {$result eq "miss"} {
      set failed 1
    }
    if {$pin eq "clk1"} {
      set chain_end [edge_times [arrivals_at $wrapper.u_shaper.u_gate/A_N] clk rise rise $wrapper.u_shaper.u_gate/A_N]
      set chain [expr {([tcl::mathop::+ {*}$chain_end] - [tcl::mathop::+ {*}$chain_start]) / 2.0}]
    } else {
      set chain -
    }
    lappend rows [list $full $timer_rise $timer_fall $circuit_rise $circuit_fall $worst $high $low $chain $result]
  }
  puts $report ""
}

puts $report [format "%-28s %17s %17s %17s %17s %7s %6s %6s %6s  %s" pin "timer rise" "timer fall" \
  "circuit rise" "circuit fall" differs high low chain result]
foreach row $rows {
  lassign $row full timer_rise timer_fall circuit_rise circuit_fall worst high low chain result
  set chain_text [expr {$chain eq "-" ? "-" : [format %.3f $chain]}]
  puts $report [format "%-28s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %+7.3f %6.3f %6.3f %6s  %s" \
    $full {*}$timer_rise {*}$timer_fall {*}$circuit_rise {*}$circuit_fall $worst $high $low $chain_text $result]
}
puts $report ""
puts $report "high: the fall less the rise, each midway between early and late; low: the rest of the clock's period"
puts $report "chain: from the chain's input to the gate's A_N pin, midway between early and late"
puts $report [format "%s %d memory clock pins at %s" [expr {$failed ? "FAIL" : "PASS"}] [llength $rows] $corner]
close $report
if {$failed} {
  error "memory clock edges at $corner: the timer's edges differ from the circuit's"
}
