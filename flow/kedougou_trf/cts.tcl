# CLOCK TREES OF THE TOP
source $::env(FLOW_COMMON)/setup.tcl
open_stage place
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] [[$inst getMaster] getName]
  }
}

source [file join [file dirname [info script]] clock_branches.tcl]

# MAIN TREE
# One tree for clk from its pin on the south edge. The builder takes each
# partition's insertion delay from its timing view and clocks the
# partition's pin that much ahead of the top's registers. The skew limit
# keeps the builder from spending skew on timing.
source [file join [file dirname [info script]] memory_clocks.tcl]
order_capture_registers
detailed_placement
release_memory_regions
isolate_divider_clocks
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# CLOCK GATES
# The tree is balanced at the slow corner, partly by sizing the clock gates.
# A gate made weaker than synthesis left it slows more than the buffers do
# at the fast corner, so that its registers come late where hold is timed.
# Such a gate gets its netlist size back.
dict for {name master} $gates {
  set inst [$block findInst $name]
  regexp {_([0-9]+)$} $master -> drive
  regexp {_([0-9]+)$} [[$inst getMaster] getName] -> sized
  if {$sized < $drive} {
    replace_cell [get_cells $name] $master
    puts "Clock gate $name back to $master"
  }
}
estimate_parasitics -placement
set top_clock_pins [register_clock_pins]
set target [register_arrival]
puts [format "Clock clk: registers at %.3f ns" $target]

# PARTITION BRANCHES
# The builder balances a partition against its longest internal path. Where
# its registers then come early on average, a delay cell in front of its
# pin brings them into line with the top's registers.
set delay_cells {}
foreach name {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s50_2} {
  lappend delay_cells sky130_fd_sc_hd__$name
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_quadrant"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]

foreach partition $partitions {
  set gap [expr {$target - [partition_arrival $partition]}]
  if {$gap > $partition_tolerance} {
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $partition/clk] \
      -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay \
      -location [beside $partition clk]]
    set best {}
    foreach master $delay_cells {
      replace_cell $cell $master
      estimate_parasitics -placement
      set error [expr {abs($target - [partition_arrival $partition])}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    # The smallest delay cell can overshoot a small gap: the pin then stays
    # as the builder left it.
    if {[lindex $best 1] < $gap} {
      replace_cell $cell [lindex $best 0]
    } else {
      set buffer [$block findInst [get_full_name $cell]]
      set output [[$buffer findITerm X] getNet]
      set input [[$buffer findITerm A] getNet]
      [[$block findInst $partition] findITerm clk] disconnect
      [[$block findInst $partition] findITerm clk] connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
  }
  puts [format "Partition %s: pin at %.3f, registers at %.3f ns" $partition \
    [arrival $partition/clk] [partition_arrival $partition]]
}

# MEMORY BRANCHES
# The shaped clock rises at the memory one gate delay after clk reaches the
# gate's B pin. Its rise is aimed at the mean clock arrival of the memory's
# capture registers, so that the gate's input leads them by the gate's
# delay: the read, launched at the fall, gains that much before the capture
# edge. The builder balances the pins behind the gate and the divider as
# its sinks, so most rises arrive on their aim. Where one misses it, a
# buffer drives the gate's B pin and the chain's input together, so that
# the high phase stays the chain's. It takes the point of the tree and the
# size that come nearest to the aim.
# Nets of the tree from a leaf net up towards the root
proc tree_nets {net depth} {
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} break
    set net [$input getNet]
    lappend nets $net
  }
  return $nets
}

proc remove_if_unloaded {net} {
  if {[llength [$net getITerms]] != 1} return
  set driver [driver_of $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc capture_pins {wrapper} {
  set pins {}
  foreach pin $::top_clock_pins {
    if {[string match $wrapper.* $pin] && ![string match $wrapper.u_divider.* $pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "$wrapper: no capture register found"
  }
  return $pins
}

proc capture_arrival {wrapper} {
  mean [lmap pin [capture_pins $wrapper] { arrival $pin }]
}

proc capture_early {wrapper} {
  expr {[capture_arrival $wrapper] * $::capture_early_ratio}
}

proc divider_arrival {wrapper} {
  set pins [lsearch -all -inline -glob $::top_clock_pins $wrapper.u_divider.*]
  if {![llength $pins]} {
    error "$wrapper: no divider register found"
  }
  mean [lmap pin $pins { arrival $pin }]
}

proc shaped_error {wrapper aim} {
  set value [arrival $wrapper.u_sram/clk1]
  expr {abs($value - $aim)}
}

set memory_buffers {}
foreach name {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
  lappend memory_buffers sky130_fd_sc_hd__$name
}
set wrappers [memory_wrappers]

foreach wrapper $wrappers {
  set aim [capture_arrival $wrapper]
  set before [arrival $wrapper.u_sram/clk1]
  if {abs($before - $aim) <= $memory_tolerance} {
    puts [format "Memory %s: shaped rise at %.3f, aim %.3f" $wrapper $before $aim]
    continue
  }
  set loads {}
  foreach pin {u_shaper.u_gate/B u_shaper.u_delay0/A} {
    set iterm [memory_clock_iterm $wrapper $pin]
    lappend loads [list $iterm [$iterm getNet]]
  }
  set leaf [lindex $loads 0 1]
  free_shaper_inputs $wrapper 1
  set cell [insert_buffer -buffer_cell [lindex $memory_buffers 0] \
    -load_pins [get_pins [list $wrapper.u_shaper.u_gate/B $wrapper.u_shaper.u_delay0/A]] \
    -load_pins_on_diff_nets -buffer_name $wrapper.u_sram_clk1_clock -net_name $wrapper.u_sram_clk1_clock]
  free_shaper_inputs $wrapper 0
  set buffer [$block findInst [get_full_name $cell]]
  set input [$buffer findITerm A]
  set best {}
  foreach net [tree_nets $leaf 5] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    $input disconnect
    $input connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    foreach master $memory_buffers {
      replace_cell $cell $master
      estimate_parasitics -placement
      set error [shaped_error $wrapper $aim]
      set slew [get_property [get_pins $wrapper.u_shaper.u_gate/B] slew_max_rise]
      if {$slew <= $memory_max_slew && ($best eq "" || $error < [lindex $best 2])} {
        set best [list $net $master $error]
      }
    }
  }
  # The builder's branch stands if none comes nearer.
  if {$best eq "" || [lindex $best 2] >= abs($before - $aim)} {
    set output [[$buffer findITerm X] getNet]
    free_shaper_inputs $wrapper 1
    foreach load $loads {
      lassign $load iterm net
      $iterm disconnect
      $iterm connect $net
    }
    free_shaper_inputs $wrapper 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    puts [format "Memory %s: shaped rise at %.3f, aim %.3f" $wrapper [arrival $wrapper.u_sram/clk1] $aim]
    continue
  }
  lassign $best net master
  $input disconnect
  $input connect $net
  lassign [[[driver_of $net] getInst] getLocation] x y
  $buffer setLocation $x $y
  replace_cell $cell $master
  foreach load $loads {
    remove_if_unloaded [lindex $load 1]
  }
  estimate_parasitics -placement
  puts [format "Memory %s: shaped rise from %.3f to %.3f, aim %.3f, %s on %s" $wrapper $before \
    [arrival $wrapper.u_sram/clk1] $aim $master [$net getName]]
}

# CAPTURE SKEW
# Each memory's capture registers are clocked later than its shaper's input
# by the capture skew, so that the read of port 1 gains it before the next
# edge of clk. Two clock buffers, each at the middle of one half of the row,
# drive 16 registers each, and a delay cell beside each buffer takes the
# size that comes nearest to the gap. One buffer for all 32 left their clock
# pins at 183 ps at the typical corner, over sign-off's 150 ps, and one
# delay cell ahead of both buffers left their inputs at 0.45 to 0.56 ns
# here and at 0.7 ns once routed, where the ECO's slew repair then put data
# buffers into the branch. A size whose slew at the buffers passes the
# delay cells' limit is taken first.
set capture_delay_cells {}
foreach name {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s50_2} {
  lappend capture_delay_cells sky130_fd_sc_hd__$name
}
set dbu [$block getDbUnitsPerMicron]
foreach wrapper $wrappers {
  set pins [capture_pins $wrapper]
  set shaper [arrival $wrapper.u_shaper.u_gate/B]
  set before [capture_early $wrapper]
  set gap [expr {$shaper + $capture_skew - $before}]
  if {$gap <= $capture_tolerance} {
    puts [format "Memory %s: capture registers' early clock %.3f ns after the shaper's input" $wrapper \
      [expr {$before - $shaper}]]
    continue
  }
  set placed {}
  foreach pin $pins {
    lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] x y
    lappend placed [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -real -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  set inputs {}
  set cells {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] side {0 1} {
    set location [list [mean [lmap entry $part { lindex $entry 1 }]] [mean [lmap entry $part { lindex $entry 2 }]]]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [lmap entry $part { lindex $entry 0 }]] \
      -load_pins_on_diff_nets -buffer_name $wrapper.capture_clock$side -net_name $wrapper.capture_clock$side \
      -location $location]
    lappend inputs [get_full_name $driver]/A
    lappend cells [insert_buffer -buffer_cell [lindex $capture_delay_cells 0] -load_pins [get_pins [get_full_name $driver]/A] \
      -buffer_name $wrapper.capture_delay$side -net_name $wrapper.capture_delay$side -location $location]
  }
  set best {}
  foreach master $capture_delay_cells {
    foreach cell $cells {
      replace_cell $cell $master
    }
    estimate_parasitics -placement
    set error [expr {abs($shaper + $capture_skew - [capture_early $wrapper])}]
    set slew [tcl::mathfunc::max {*}[lmap pin $inputs { get_property [get_pins $pin] slew_max_rise }]]
    set over [expr {$slew > $clock_delay_max_slew}]
    if {$best eq "" || $over < [lindex $best 2] || ($over == [lindex $best 2] && $error < [lindex $best 3])} {
      set best [list $master $slew $over $error]
    }
  }
  foreach cell $cells {
    replace_cell $cell [lindex $best 0]
  }
  estimate_parasitics -placement
  puts [format "Memory %s: capture registers' early clock from %.3f to %.3f ns after the shaper's input, %s, slew %.3f" \
    $wrapper [expr {$before - $shaper}] [expr {[capture_early $wrapper] - $shaper}] [lindex $best 0] [lindex $best 1]]
}

# BRANCH FIGURES
proc branch_report {file} {
  set out [open $file w]
  set values {}
  foreach pin $::top_clock_pins {
    lappend values [arrival $pin]
  }
  puts $out [format "registers clk min %.3f mean %.3f max %.3f" [tcl::mathfunc::min {*}$values] \
    [mean $values] [tcl::mathfunc::max {*}$values]]
  foreach partition $::partitions {
    puts $out [format "partition %s pin %.3f registers %.3f" $partition [arrival $partition/clk] \
      [partition_arrival $partition]]
  }
  foreach wrapper $::wrappers {
    puts $out [format "memory %s gate %.3f chain %.3f shaped %.3f %.3f capture %.3f divider %.3f divided %.3f" \
      $wrapper [arrival $wrapper.u_shaper.u_gate/B] [arrival $wrapper.u_shaper.u_delay0/A] \
      [arrival $wrapper.u_sram/clk1] [get_property [get_pins $wrapper.u_sram/clk1] arrival_max_fall] \
      [capture_arrival $wrapper] [divider_arrival $wrapper] [arrival $wrapper.u_sram/clk0]]
  }
  close $out
}

# The tree is kept as it stands from here on. Under the builder's skew limit
# the repairs could spend the branches' balance on useful skew.
clock_tree_synthesis -keep_tree

# The port budgets now count from the mean clock arrival at the registers,
# which the estimated wires settle.
detailed_placement
estimate_parasitics -placement
read_constraints 1
branch_report $build/reports/cts_branches.rpt

# RESET BRANCH TO THE PARTITIONS
# The reset reaches the top's registers through a buffer tree built for
# slew, ten and more stages deep across the die. The partitions' budgets
# ask for it much earlier, so their four pins get a branch of their own
# from the root of the tree, which the repairs then buffer for delay.
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}

# From a partition's pin back through buffers and inverters, the last net
# with the pin's polarity
set reset_pins {}
foreach partition $partitions {
  lappend reset_pins [[$block findInst $partition] findITerm rst_n]
}
set net [[lindex $reset_pins 0] getNet]
set root $net
set inverted 0
while {1} {
  set driver [driver_of $net]
  if {$driver eq ""} break
  set kind [buffer_like [$driver getInst]]
  if {$kind eq ""} break
  if {$kind eq "inverter"} {
    set inverted [expr {!$inverted}]
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {!$inverted} {
    set root $net
  }
}

# A strong buffer beside the root's driver drives the four pins alone.
lassign [[[driver_of $root] getInst] getLocation] x y
set branch_cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] reset_partitions]
# The net takes a name of its own: a netlist may not give one name to a
# cell and a net.
set branch_net [odb::dbNet_create $block partition_reset]
[$branch_cell findITerm A] connect $root
[$branch_cell findITerm X] connect $branch_net
$branch_cell setLocation $x $y
$branch_cell setPlacementStatus PLACED
foreach iterm $reset_pins {
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $branch_net
  remove_if_unloaded $leaf
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "Reset branch from %s: partitions' pins at %s ns" [$root getName] \
  [join [lmap partition $partitions { format %.3f [arrival $partition/rst_n] }] " "]]

# RESET SYNCHRONIZER CLOCK
# The branch still crosses the die, and after a leaf of the tree it needs
# more of the period than the partitions' reset budget leaves it. The
# synchronizer's last register, which launches it, is clocked from further
# up the tree instead, as many levels as the branch's setup slack asks, with
# a margin for routing. The removal checks that it launches, at the top's
# registers and at the partitions' pins, keep more than 2 ns behind the
# branch and the top's reset tree.
proc setup_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    error "no setup path ends at [get_full_name $pin]"
  }
  get_property $path slack
}

set launch [get_cells -quiet $reset_launch]
if {[llength $launch] != 1} {
  error "reset synchronizer: [llength $launch] registers match $reset_launch"
}
set launch_name [get_full_name $launch]
set launch_clock [[$block findInst $launch_name] findITerm CLK]
set worst [tcl::mathfunc::min {*}[lmap partition $partitions { setup_slack [get_pins $partition/rst_n] }]]
set before [arrival $launch_name/CLK]
set needed [expr {$reset_margin - $worst}]
if {$needed > 0} {
  set chosen ""
  foreach net [lrange [tree_nets [$launch_clock getNet] 8] 1 end] {
    set driver [driver_of $net]
    set time [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set chosen $net
    if {$before - $time >= $needed} break
  }
  if {$chosen eq ""} {
    error "reset synchronizer: no tree net above [[$launch_clock getNet] getName]"
  }
  $launch_clock disconnect
  $launch_clock connect $chosen
  estimate_parasitics -placement
}
puts [format "Reset synchronizer %s: clocked at %.3f ns, from %.3f, for a branch slack of %.3f ns" \
  $launch_name [arrival $launch_name/CLK] $before $worst]
puts [format "Reset branch: setup slack at the partitions' pins %s ns" \
  [join [lmap partition $partitions { format %.3f [setup_slack [get_pins $partition/rst_n]] }] " "]]

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
