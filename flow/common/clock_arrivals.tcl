# CLOCK ARRIVALS AT THE BLOCK'S SINKS
# The table of clock arrivals in the integration notes, from the assembly
# timed flat at one corner: port registers, top registers, partition clock
# pins and registers, the memories' shaping and dividing cells, capture
# registers and clock pins, and cfg_clk at its registers.
set ::env(FLAT_MODE) func
source $::env(FLOW_COMMON)/flat_load.tcl
set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)

# Midway between the early and the late arrival of the rising edge, after
# the edge at the clock's pin, as port_clocks.tcl counts it; empty where
# that edge does not arrive. The falling edge of a clock is asked for as
# CLOCK/fall, and counts from the same rising edge.
set arrivals {}
proc arrival {pin {clock clk}} {
  global arrivals
  set name [get_full_name $pin]
  if {![dict exists $arrivals $clock $name]} {
    lassign [split $clock /] clock_name edge
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
    if {$edge eq "fall"} {
      set pattern [format {\(%s v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $clock_name]
    } else {
      set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock_name]
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp $pattern $text -> early late]} {
      dict set arrivals $clock $name [expr {($early + $late) / 2.0 - $rise}]
    } else {
      dict set arrivals $clock $name ""
    }
  }
  return [dict get $arrivals $clock $name]
}

# A row without sinks, or with a sink that the rising edge misses, fails
# the run rather than print a zero. A memory's port clock is named by the
# memory: port1 and port0 stand for the generated clock of the pin's own
# memory.
proc times_at {row pins {clock clk}} {
  if {![llength $pins]} {
    error "$row: no sink found"
  }
  set times {}
  foreach pin $pins {
    set pin_clock $clock
    if {[regexp {^port([01])(/fall)?$} $clock -> port edge]} {
      if {![regexp {^(u_road_ram_q[0-9]+_l[0-9]+)\.} [get_full_name $pin] -> wrapper]} {
        error "$row: [get_full_name $pin] belongs to no road memory"
      }
      set pin_clock clk_sram_p${port}_[string range $wrapper 11 end]$edge
    }
    set time [arrival $pin $pin_clock]
    if {$time eq ""} {
      error "$row: no arrival of $pin_clock at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc span {times} {
  format "%.3f to %.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# MEMORY CELLS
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

# SINKS OF CLK
set partitions [get_cells -filter "ref_name == trf_quadrant" *]
if {![llength $partitions]} {
  error "no partition instance found"
}
set inside {}
foreach instance $partitions {
  dict set inside [get_full_name $instance] {}
}
set registers {}
set top {}
set capture {}
set divider {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  # The memory pins count under their port clocks, below.
  if {[get_property [get_property $pin instance] ref_name] in $memory_cells} continue
  dict set registers $name $pin
  set owner [lindex [split $name /] 0]
  if {[dict exists $inside $owner]} {
    dict lappend inside $owner $pin
  } else {
    lappend top $pin
    if {[string match u_road_ram_q*_l*.u_divider.* $name]} {
      lappend divider $pin
    } elseif {[string match u_road_ram_q*_l*.* $name]} {
      lappend capture $pin
    }
  }
}

# MEMORY PORT CLOCKS
# Each memory's clk1 pin behind its shaping gate and clk0 pin behind its
# divider, and the gate's and the chain's inputs on the tree of clk
set shaped {}
set divided {}
set divider_clocks {}
set shaper_inputs {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] ni $memory_cells} continue
  set name [get_full_name $instance]
  if {![regexp {^(u_road_ram_q[0-9]+_l[0-9]+)\.u_sram$} $name -> wrapper]} {
    error "memory $name stands outside a wrapper"
  }
  lappend shaped [get_pins $name/clk1]
  lappend divided [get_pins $name/clk0]
  set registers_of_divider [lsearch -all -inline -glob [lmap pin $divider {get_full_name $pin}] $wrapper.u_divider.*]
  if {[llength $registers_of_divider] != 1} {
    error "$wrapper: [llength $registers_of_divider] divider registers, not one"
  }
  lappend divider_clocks [get_pins [lindex $registers_of_divider 0]]
  lappend shaper_inputs [get_pins $wrapper.u_shaper.u_gate/B] [get_pins $wrapper.u_shaper.u_delay0/A]
}

# PORT REGISTERS
# get_fanout and get_fanin stop at registers, so the walk from a port passes
# combinational logic only.
set input_registers {}
set inputs [get_ports seg_*]
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    foreach edge [get_timing_edges -to $pin] {
      set from [$edge from_pin]
      if {[$edge role] eq "setup" && [dict exists $registers [get_full_name $from]]} {
        dict set input_registers [get_full_name $from] $from
      }
    }
  }
}
set output_registers {}
set outputs [get_ports trk_*]
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
      dict set output_registers $name $pin
    }
  }
}

# ROWS
set rows {}
set label "Input registers of seg_*"
set times [times_at $label [dict values $input_registers]]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Output registers of trk_*"
set times [times_at $label [dict values $output_registers]]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "All top registers"
set times [times_at $label $top]
set all_times $times
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

# Partitions
# The timer gives a partition's clock pin the arrival at the driver of its
# net, without the wire from there to the pin.
set clock_pins {}
set means {}
set spreads {}
set details {}
dict for {name pins} $inside {
  set clock_pin [get_pins $name/clk]
  lappend clock_pins $clock_pin
  set pin_time [lindex [times_at "clock pin of $name" $clock_pin] 0]
  set times [times_at "registers of $name" $pins]
  lappend all_times {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend means [mean $times]
  lappend spreads [expr {$high - $low}]
  lappend details [format "%-12s %10.3f %9d %8.3f %8.3f %8.3f %8.3f" $name $pin_time [llength $times] \
    [mean $times] $low $high [expr {$high - $low}]]
}
set times [times_at "Partition clock pins" $clock_pins]
lappend rows "Partition clock pins ([llength $times])" [span $times]
lappend rows "Partition registers, mean of each ([llength $means])" [span $means]
lappend rows "Partition registers, spread within one" [format %.3f [tcl::mathfunc::max {*}$spreads]]

set label "Shaping gate and chain inputs"
set times [times_at $label $shaper_inputs]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Capture registers"
set times [times_at $label $capture]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Divider registers"
set times [times_at $label $divider]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Memory clk1 pins, shaped rise"
set times [times_at $label $shaped port1]
lappend all_times {*}$times
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Memory clk1 pins, shaped fall"
set times [times_at $label $shaped port1/fall]
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

set label "Memory clk0 pins, divided rise"
set times [times_at $label $divided port0]
lappend all_times {*}$times
lappend rows "$label ([llength $times])" [format "%s, mean %.3f" [span $times] [mean $times]]

# cfg_clk
set label "cfg_clk at its registers"
set cfg_registers {}
foreach pin [all_registers -rise_clock [get_clocks cfg_clk] -edge_triggered -clock_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $inside $owner] && [get_property [get_property $pin instance] ref_name] ni $memory_cells} {
    lappend cfg_registers $pin
  }
}
set times [times_at $label $cfg_registers cfg_clk]
lappend rows "$label ([llength $times])" [span $times]

lappend rows "clk at all register and memory sinks ([llength $all_times])" [span $all_times]

# CLOCK TREE
# Cells between the clk pin and a sink, found from the sink back through
# the inputs that the clock reaches, with a clock gate counted as one cell.
# A net that does not lead back to clk fails the run. The insertion delay
# is the arrival above, so a partition pin's is taken at its net's driver.
set driver_levels {}
proc sink_levels {pin} {
  global driver_levels
  set drivers {}
  foreach net [get_nets -of_objects $pin] {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend drivers $port
      }
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $driver is_hierarchical]} {
        lappend drivers $driver
      }
    }
  }
  if {[llength $drivers] != 1} {
    error "clock tree: [llength $drivers] drivers of the net at [get_full_name $pin]"
  }
  set driver [lindex $drivers 0]
  set name [get_full_name $driver]
  if {![dict exists $driver_levels $name]} {
    if {[get_property $driver is_port]} {
      if {$name ne "clk"} {
        error "clock tree: [get_full_name $pin] leads back to the port $name"
      }
      dict set driver_levels $name {0 0}
    } else {
      set low ""
      set high ""
      foreach edge [get_timing_edges -to $driver] {
        set input [$edge from_pin]
        set clocks [lmap clock [get_property $input clocks] {get_name $clock}]
        if {[$edge role] ne "combinational" || "clk" ni $clocks} continue
        lassign [sink_levels $input] input_low input_high
        if {$low eq "" || $input_low < $low} {
          set low $input_low
        }
        if {$high eq "" || $input_high > $high} {
          set high $input_high
        }
      }
      if {$low eq ""} {
        error "clock tree: no input of [get_full_name [get_property $driver instance]] carries the clock"
      }
      dict set driver_levels $name [list [expr {$low + 1}] [expr {$high + 1}]]
    }
  }
  return [dict get $driver_levels $name]
}

# The memory pins' insertion delay is that of their port clock's rise. The
# cells to a clk1 pin count the gate, and those through the chain, and the
# cells to a clk0 pin the divider's register and buffer after the tree.
set tree_groups [list \
  "Partition clock pins" $clock_pins clk $clock_pins 0 \
  "Shaping gate and chain inputs" $shaper_inputs clk $shaper_inputs 0 \
  "Memory clk1 pins" $shaped port1 $shaped 0 \
  "Divider registers" $divider clk $divider 0 \
  "Memory clk0 pins" $divided port0 $divider_clocks 2 \
  "Capture registers" $capture clk $capture 0 \
  "Top registers" $top clk $top 0 \
  "Input registers of seg_*" [dict values $input_registers] clk [dict values $input_registers] 0 \
  "Output registers of trk_*" [dict values $output_registers] clk [dict values $output_registers] 0 \
]
set tree_rows {}
foreach {label pins clock level_pins cells_after} $tree_groups {
  set times [times_at $label $pins $clock]
  set lows {}
  set highs {}
  foreach pin $level_pins {
    lassign [sink_levels $pin] low high
    lappend lows [expr {$low + $cells_after}]
    lappend highs [expr {$high + $cells_after}]
  }
  lappend tree_rows [format "%-28s %6d %6d %6d %8.3f %8.3f %8.3f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# REPORT
set report [open $out w]
puts $report "clock arrivals $corner: ns after the rising edge at the clock's pin, midway between early and late"
puts $report ""
puts $report [format "%-48s %s" "Sinks of clk" $corner]
foreach {label value} $rows {
  puts $report [format "%-48s %s" $label $value]
}
puts $report ""
puts $report [format "%-12s %10s %9s %8s %8s %8s %8s" partition "clock pin" registers mean min max spread]
foreach line $details {
  puts $report $line
}
puts $report ""
puts $report "CLOCK ARRIVALS $corner"
puts $report ""
puts $report "clock tree $corner: buffers, inverters and gates from the clk pin, and insertion delay in ns"
puts $report ""
puts $report [format "%-28s %6s %13s %26s" "" "" cells "insertion delay"]
puts $report [format "%-28s %6s %6s %6s %8s %8s %8s" "Sinks of clk" sinks min max min mean max]
foreach row $tree_rows {
  puts $report $row
}
puts $report ""
puts $report "CLOCK TREE $corner"
close $report
