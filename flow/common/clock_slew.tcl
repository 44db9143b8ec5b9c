# SLEW ON THE CLOCK TREES

# CLOCK PATH LIMITS
# The timer has no query for a clock's own slew limit, so set_max_transition
# is wrapped while the constraints are read, and its clock path and design
# limits are kept as they are set. A -rise or -fall limit is taken for both
# transitions, and the tightest limit stands, as it does in the timer.
set clock_limits {}
set design_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits design_limits
  set flags {}
  set words {}
  foreach word $args {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  lassign $words limit objects
  set clock_path [expr {"-clock_path" in $flags || "-data_path" ni $flags}]
  foreach object $objects {
    if {![catch {get_property $object is_generated}]} {
      if {$clock_path} {
        dict lappend clock_limits [get_name $object] $limit
      }
    } elseif {$object eq [current_design]} {
      lappend design_limits $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source $::env(FLOW_COMMON)/flat_load.tcl
set out $::env(FLAT_OUT)

# A further constraint file, such as the self-test's
if {[info exists ::env(CLOCK_SLEW_SDC)] && $::env(CLOCK_SLEW_SDC) ne ""} {
  read_sdc $::env(CLOCK_SLEW_SDC)
}

set errors {}
set clocks [all_clocks]
if {![llength $clocks]} {
  error "no clock in the constraints"
}
set limits {}
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend errors "$name is not propagated"
  }
  if {![dict exists $clock_limits $name]} {
    lappend errors "$name has no clock path slew limit in the constraints"
    continue
  }
  dict set limits $name [tcl::mathfunc::min {*}[dict get $clock_limits $name] {*}$design_limits]
}

# Greater of the rising and falling slew, empty where the timer has none
proc slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# CLOCK SOURCES
# A generated clock starts at its own pin, so the walk of its master stops
# there.
set sources {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] [get_name $clock]
  }
}

# FORWARD WALK
# From each source along wires and through cells by their combinational
# arcs, which pass buffers, inverters, clock gates, muxes, the shapers'
# delay cells and gate, and the divider's buffer. Arcs that a constant
# disables in this mode are not taken. The walk stops at pins with no such
# arc onward: register, latch and memory clock pins, antenna diodes and
# unloaded outputs. Partition pins have no arcs of their own and are taken
# from the nets that cross them.
set through_roles {wire combinational {tristate enable} {tristate disable}}
set walked {}
set pin_clocks {}
set end_roles {}
set net_pins {}

proc hierarchical_pins {pin} {
  global net_pins
  set found {}
  foreach net [get_nets -quiet -of_objects $pin] {
    set name [get_full_name $net]
    if {![dict exists $net_pins $name]} {
      dict set net_pins $name [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]
    }
    lappend found {*}[dict get $net_pins $name]
  }
  return $found
}

proc add_pin {clock pin} {
  global walked pin_clocks
  set name [get_full_name $pin]
  if {[dict exists $walked $clock $name]} {
    return 0
  }
  dict set walked $clock $name $pin
  dict lappend pin_clocks $name $clock
  return 1
}

foreach clock $clocks {
  set clock_name [get_name $clock]
  dict set walked $clock_name {}
  set front [get_property $clock sources]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      if {![add_pin $clock_name $pin]} continue
      set name [get_full_name $pin]
      set onward 0
      set roles {}
      foreach edge [get_timing_edges -from $pin] {
        set role [$edge role]
        lappend roles $role
        if {$role ni $through_roles || [$edge is_disabled_constant] || [$edge is_disabled_constraint]} continue
        set to [$edge to_pin]
        set to_name [get_full_name $to]
        incr onward
        if {[dict exists $sources $to_name] && [dict get $sources $to_name] ne $clock_name} continue
        lappend next $to
        if {$role eq "wire"} {
          foreach boundary [concat [hierarchical_pins $pin] [hierarchical_pins $to]] {
            add_pin $clock_name $boundary
          }
        }
      }
      if {!$onward} {
        dict set end_roles $name [lsort -unique $roles]
      }
    }
    set front $next
  }
}

# SOURCE PATHS OF GENERATED CLOCKS
# The divider's clock is defined on its buffer, behind the phase register
# that clk drives. The buffer's input and the register's output are walked
# back to that register and counted with the divided clock.
set source_path_pins {}
foreach clock $clocks {
  if {![get_property $clock is_generated]} continue
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set front [list $source]
    set reached 0
    while {[llength $front]} {
      set next {}
      foreach pin $front {
        set edges [get_timing_edges -to $pin]
        if {![llength $edges] && [get_full_name $pin] ne [get_full_name $source]} {
          lappend errors "$clock_name: the source path ends at [get_full_name $pin] without a clock"
        }
        foreach edge $edges {
          set role [$edge role]
          set from [$edge from_pin]
          set from_name [get_full_name $from]
          if {$role eq "Reg Clk to Q"} {
            if {[dict exists $pin_clocks $from_name]} {
              incr reached
            } else {
              lappend errors "$clock_name: the register at [get_full_name $pin] has no clock on its walk"
            }
          } elseif {$role in $through_roles} {
            if {[dict exists $pin_clocks $from_name]} {
              incr reached
            } elseif {[add_pin $clock_name $from]} {
              dict set source_path_pins $from_name $clock_name
              lappend next $from
            }
          }
        }
      }
      set front $next
    }
    if {!$reached} {
      lappend errors "$clock_name: no clock found behind [get_full_name $source]"
    }
  }
}

# PIN KINDS
# Sinks are the clock pins of registers, latches and memories.
proc pin_kind {name pin} {
  global end_roles
  if {[get_property $pin is_hierarchical]} {
    return "partition pin"
  }
  set instance [get_property $pin instance]
  if {[get_property $pin is_port] || $instance eq ""} {
    return "clock port"
  }
  set output [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  set roles [expr {[dict exists $end_roles $name] ? [dict get $end_roles $name] : {}}]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    return "memory clock pin"
  }
  if {"Latch En to Q" in $roles} {
    return "latch clock pin"
  }
  if {"Reg Clk to Q" in $roles} {
    return "register clock pin"
  }
  if {[get_property $instance is_clock_gate]} {
    return "clock gate $output"
  }
  if {[get_property $instance is_sequential]} {
    return "register $output"
  }
  if {[get_property $instance is_buffer]} {
    return "buffer $output"
  }
  if {[get_property $instance is_inverter]} {
    return "inverter $output"
  }
  if {[string match *diode* [get_property $instance ref_name]]} {
    return "antenna diode"
  }
  return "gate $output"
}
set sink_kinds {"register clock pin" "latch clock pin" "memory clock pin"}

# AGREEMENT WITH THE TIMER
# The walk must pass every pin to which the timer propagates a clock, and
# the timer must propagate the clock to every pin that the walk passed
# forward, so that a walk gone astray or cut short fails the run.
set timer_pins 0
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  set pin_clock_list [get_property $pin clocks]
  if {![llength $pin_clock_list]} continue
  incr timer_pins
  set name [get_full_name $pin]
  foreach clock $pin_clock_list {
    if {![dict exists $walked [get_name $clock] $name]} {
      lappend errors "the timer has [get_name $clock] at $name, which its walk missed"
    }
  }
}
dict for {clock_name pins} $walked {
  dict for {name pin} $pins {
    if {[dict exists $source_path_pins $name]} continue
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend errors "$name is on the walk of $clock_name, which the timer does not propagate there"
    }
  }
}

# SLEWS
set rows {}
set kind_counts {}
set kind_worst {}
set overs {}
set worst_excess -1e9
set worst_line none
set total 0
dict for {clock_name pins} $walked {
  set limit [expr {[dict exists $limits $clock_name] ? [dict get $limits $clock_name] : ""}]
  set sinks 0
  set worst ""
  set worst_pin ""
  dict for {name pin} $pins {
    set kind [pin_kind $name $pin]
    if {$kind in $sink_kinds} {
      incr sinks
    }
    set value [slew $pin]
    if {$value eq ""} {
      lappend errors "no slew at $name ($clock_name)"
      continue
    }
    incr total
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin $name
    }
    dict incr kind_counts $kind
    if {![dict exists $kind_worst $kind] || $value > [lindex [dict get $kind_worst $kind] 0]} {
      dict set kind_worst $kind [list $value $name]
    }
    if {$limit eq ""} continue
    set excess [expr {$value - $limit}]
    if {$excess > 0} {
      lappend overs [list $excess $value $limit $clock_name $kind $name]
    }
    if {$excess > $worst_excess} {
      set worst_excess $excess
      set worst_line [format "%s %.3f ns (%s, %s, limit %.2f)" $name $value $clock_name $kind $limit]
    }
  }
  if {!$sinks} {
    lappend errors "$clock_name reaches no register, latch or memory clock pin"
  }
  lappend rows [list $clock_name $limit [dict size $pins] $sinks $worst $worst_pin]
}

# REPORT
set report [open $out w]
puts $report "clock slew $mode $corner: greater of rise and fall slew in ns at every pin of each clock's tree"
puts $report "limits: set_max_transition on clock paths and on the design in the constraints, the tightest for each clock"
puts $report ""
puts $report [format "%-20s %6s %7s %7s %7s  %s" clock limit pins sinks worst "worst pin"]
foreach row $rows {
  lassign $row clock_name limit pins sinks worst worst_pin
  set limit_text -
  set worst_text -
  if {$limit ne ""} {
    set limit_text [format %.2f $limit]
  }
  if {$worst ne ""} {
    set worst_text [format %.3f $worst]
  }
  puts $report [format "%-20s %6s %7d %7d %7s  %s" $clock_name $limit_text $pins $sinks $worst_text $worst_pin]
}
puts $report ""
puts $report [format "%-20s %7s %7s  %s" "pin kind" pins worst "worst pin"]
foreach kind [lsort [dict keys $kind_counts]] {
  lassign [dict get $kind_worst $kind] worst name
  puts $report [format "%-20s %7d %7.3f  %s" $kind [dict get $kind_counts $kind] $worst $name]
}
puts $report ""
puts $report "$timer_pins pins carry a clock in the timer, [dict size $source_path_pins] more lie on the source paths of generated clocks"
puts $report ""
foreach line $errors {
  puts $report "error $line"
}
foreach over [lsort -real -decreasing -index 0 $overs] {
  lassign $over excess value limit clock_name kind name
  puts $report [format "over %.3f limit %.2f %s %s (%s)" $value $limit $clock_name $name $kind]
}
set failed [expr {[llength $errors] || [llength $overs]}]
set counts "[llength $rows] clocks, $total pins, [llength $overs] over"
if {[llength $errors]} {
  append counts ", [llength $errors] errors"
}
puts $report "[expr {$failed ? "FAIL" : "PASS"}] $counts, worst $worst_line"
close $report
if {$failed} {
  exit 1
}
