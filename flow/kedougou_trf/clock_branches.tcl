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

# The driving pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
