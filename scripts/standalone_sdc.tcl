# PLAIN SDC OF ONE MODE
# The constraint file is evaluated with its mode fixed, and each SDC command
# it runs is written out with its objects as queries. The port budgets'
# reference pins come from the routed layout (--references: a clock and the
# pin that the sign-off helper's at_mean_arrival named there, or none). The
# header names --from as the source, where --sdc is a copy of it.

# OPTIONS
set options [dict create --helper /opt/signoff/sdc.tcl --expect {}]
foreach {name value} $argv {
  switch -- $name {
    --sdc - --from - --mode - --references - --out - --helper { dict set options $name $value }
    --expect { dict lappend options --expect $value }
    default { puts stderr "unknown option $name"; exit 2 }
  }
}
foreach name {--sdc --mode --references --out} {
  if {![dict exists $options $name]} {
    puts stderr "missing $name"
    exit 2
  }
}
set source_file [dict get $options --sdc]
if {![dict exists $options --from]} {
  dict set options --from $source_file
}
set mode [dict get $options --mode]
set helper [file normalize [dict get $options --helper]]

set references {}
set channel [open [dict get $options --references]]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "[dict get $options --references]: unread line '$line'"
  }
  dict set references {*}$line
}
close $channel

# OBJECT COLLECTIONS
# A query returns a marker that stands for its text; the commands that take
# it write the text back. A list of markers of one plain query is written as
# one query over all their patterns.
set marker_count 0
array set queries {}

proc query {command args} {
  set marker "\x01[incr ::marker_count]\x01"
  set ::queries($marker) [list $command $args]
  return $marker
}

proc is_marker {word} {
  return [info exists ::queries($word)]
}

proc query_text {markers} {
  lassign $::queries([lindex $markers 0]) command arguments
  if {[llength $markers] == 1} {
    if {[llength $arguments] == 0} {
      return "\[$command\]"
    }
    return "\[$command [join [lmap argument $arguments { word $argument }]]\]"
  }
  set patterns {}
  foreach marker $markers {
    lassign $::queries($marker) other other_arguments
    if {$other ne $command || [llength $other_arguments] != 1 || [string match -* [lindex $other_arguments 0]]} {
      error "can't join [join [lmap marker $markers { query_text [list $marker] }]] into one collection"
    }
    lappend patterns {*}[lindex $other_arguments 0]
  }
  return "\[$command [list $patterns]\]"
}

# One word of a written command. Numbers lose the last bits of a product,
# as 0.58 * 9.259, and nothing else changes.
proc word {value} {
  if {[is_marker $value]} {
    return [query_text [list $value]]
  }
  if {[string first "\x01" $value] >= 0} {
    if {[string is list $value] && [llength $value] > 0 && [llength [lmap item $value { if {[is_marker $item]} continue; set item }]] == 0} {
      return [query_text $value]
    }
    error "a collection mixed with other words: [string map {\x01 #} $value]"
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.10g $value]
  }
  if {[regexp {^[-\w.:/*]+$} $value]} {
    return $value
  }
  return [list $value]
}

# WRITTEN COMMANDS
set written {}

proc record {command args} {
  lappend ::written [join [concat [list $command] [lmap argument $args { word $argument }]]]
  return ""
}

# Reference pins as the sign-off helper chose them. After the clock tree the
# helper propagates every clock, so the file does too.
set propagated 0

proc at_mean_arrival {clock} {
  if {![dict exists $::references $clock]} {
    error "no reference pin of clock $clock in the layout's references"
  }
  if {!$::propagated} {
    record set_propagated_clock [query all_clocks]
    set ::propagated 1
  }
  set pin [dict get $::references $clock]
  if {$pin eq "none"} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin [query get_pins $pin]]
}

# EVALUATION
set ::env(SIGNOFF_MODE) $mode
set sdc [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers current_design} {
  $sdc alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_timing_derate set_max_transition
    set_max_capacitance set_max_fanout set_case_analysis set_max_delay set_min_delay set_false_path
    set_multicycle_path set_driving_cell set_input_transition set_load set_input_delay
    set_output_delay set_disable_timing set_units group_path} {
  $sdc alias $command record $command
}
$sdc alias at_mean_arrival at_mean_arrival
$sdc alias helper_file apply {{path} { expr {[file normalize $path] eq $::helper} }}

# Sourcing the sign-off helper does nothing here. Its mean_clock_arrival,
# whose value a plain file can't hold, stays undefined and fails the run.
$sdc eval {
  rename source tcl_source
  proc source {args} {
    if {[helper_file [lindex $args end]]} {
      return
    }
    uplevel #0 [list tcl_source {*}$args]
  }
}
$sdc eval [list source $source_file]

foreach expectation [dict get $options --expect] {
  lassign [split $expectation =] name value
  if {![$sdc eval [list info exists ::$name]] || [$sdc eval [list set ::$name]] ne $value} {
    error "$source_file: $name is not $value after the file was read"
  }
}
if {![llength [lsearch -all -regexp $written {^set_(input|output)_delay }]]} {
  error "$source_file: no port delays in mode $mode"
}

# OUTPUT
set channel [open [dict get $options --out] w]
puts $channel "# Generated by scripts/standalone_sdc.tcl from [dict get $options --from] in mode $mode."
if {[$sdc eval {info exists ::budget_version}]} {
  puts $channel "# Port budgets of version [$sdc eval {set ::budget_version}]."
}
puts $channel "# Reference pins are those of the routed layout."
foreach line $written {
  puts $channel $line
}
close $channel
