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

# ARRIVALS
# Branches are judged at the slow corner, the later of the two loaded.
proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "trf_quadrant" && ![string match sky130_sram_* $cell]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc register_arrival {} {
  set values {}
  foreach pin $::top_clock_pins {
    lappend values [arrival $pin]
  }
  return [mean $values]
}

# Table lookup in a Liberty file: the rising values of a timing arc of the
# named pin, interpolated at the given input slew.
proc liberty_arc {file pin type slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "no $type arc on pin $pin in $file"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The partition's registers are clocked its insertion delay after its
# clock pin: the mean of the shortest and longest clock tree paths of its
# slow view.
foreach lib $::env(FLOW_MACRO_LIBS_SLOW) {
  if {[string match *trf_quadrant_* [file tail $lib]]} {
    set partition_view $lib
  }
}

proc partition_arrival {instance} {
  set pin $instance/clk
  set slew [get_property [get_pins $pin] slew_max_rise]
  set shortest [liberty_arc $::partition_view clk min_clock_tree_path $slew]
  set longest [liberty_arc $::partition_view clk max_clock_tree_path $slew]
  return [expr {[arrival $pin] + ($shortest + $longest) / 2.0}]
}

# A place for a new cell just outside a macro, across the edge from its pin
proc beside {instance pin {gap 10.0}} {
  set inst [[ord::get_db_block] findInst $instance]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set box [$inst getBBox]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {$gap * $dbu}]
  switch $side {
    0 { set x [expr {[$box xMin] - $gap}] }
    1 { set x [expr {[$box xMax] + $gap}] }
    2 { set y [expr {[$box yMin] - $gap}] }
    3 { set y [expr {[$box yMax] + $gap}] }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# MAIN TREE
# One tree for clk from its pin on the south edge. The builder takes each
# partition's insertion delay from its timing view and clocks the
# partition's pin that much ahead of the top's registers. The skew limit
# keeps the builder from spending skew on timing.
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
foreach name {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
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
# Each memory clock pin is aimed at the mean clock arrival of its
# partition's registers, which the road_def budget assumes, and no later
# than the top's registers, which take the register-read word beside it.
# The builder treats the memory pins as registers, so a pin that misses its
# aim gets a buffer of its own, placed beside the point of the tree that
# feeds it, with the point and the size that come nearest to the aim.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

set memory_buffers {}
foreach name {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
  lappend memory_buffers sky130_fd_sc_hd__$name
}
set memories {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend memories [$inst getName]
  }
}

foreach memory [lsort $memories] {
  regexp {_q([0-9]+)_} $memory -> quadrant
  set aim [expr {min($target, [partition_arrival u_quadrant$quadrant])}]
  foreach pin {clk0 clk1} {
    set before [arrival $memory/$pin]
    if {abs($before - $aim) <= $memory_tolerance} {
      puts [format "Memory %s/%s: at %.3f, aim %.3f" $memory $pin $before $aim]
      continue
    }
    set leaf [[[$block findInst $memory] findITerm $pin] getNet]
    set nets [tree_nets $leaf 5]
    set cell [insert_buffer -buffer_cell [lindex $memory_buffers 0] -load_pins [get_pins $memory/$pin] \
      -buffer_name ${memory}_${pin}_clock -net_name ${memory}_${pin}_clock -location [beside $memory $pin]]
    set buffer [$block findInst [get_full_name $cell]]
    set input [$buffer findITerm A]
    set best {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      $input disconnect
      $input connect $net
      # Beside the driver, so that the branch adds little wire to the tree
      # above the memory
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation $x $y
      foreach master $memory_buffers {
        replace_cell $cell $master
        estimate_parasitics -placement
        set value [arrival $memory/$pin]
        set slew [get_property [get_pins $memory/$pin] slew_max_rise]
        # Late costs the read data's setup, early only hold buffers.
        set error [expr {$value > $aim ? 2.0 * ($value - $aim) : $aim - $value}]
        if {$slew <= $memory_max_slew && ($best eq "" || $error < [lindex $best 2])} {
          set best [list $net $master $error]
        }
      }
    }
    # The branch that the builder made stands if none comes nearer.
    set error [expr {$before > $aim ? 2.0 * ($before - $aim) : $aim - $before}]
    if {$best eq "" || [lindex $best 2] >= $error} {
      set output [[$buffer findITerm X] getNet]
      [[$block findInst $memory] findITerm $pin] disconnect
      [[$block findInst $memory] findITerm $pin] connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      puts [format "Memory %s/%s: at %.3f, aim %.3f" $memory $pin [arrival $memory/$pin] $aim]
      continue
    }
    lassign $best net master
    $input disconnect
    $input connect $net
    lassign [[[driver_of $net] getInst] getLocation] x y
    $buffer setLocation $x $y
    replace_cell $cell $master
    remove_if_unloaded $leaf
    estimate_parasitics -placement
    puts [format "Memory %s/%s: from %.3f to %.3f, aim %.3f, %s on %s" $memory $pin $before \
      [arrival $memory/$pin] $aim $master [$net getName]]
  }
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
  foreach memory [lsort $::memories] {
    puts $out [format "memory %s clk0 %.3f clk1 %.3f" $memory [arrival $memory/clk0] [arrival $memory/clk1]]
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

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
