# AUDIT OF ONE STAGE'S DATABASE
# Writes reports/STAGE.audit, one "key value" line each, for the gate that
# CI runs on every stage it reaches.
source $::env(FLOW_COMMON)/setup.tcl
set stage $::env(FLOW_AUDIT_STAGE)
open_stage $stage
set tree [expr {$stage ni {floorplan place}}]
read_constraints $tree
set block [ord::get_db_block]
set audit [open $build/reports/$stage.audit w]

# CONSTRAINTS
# Endpoints without a check, registers without a clock and combinational
# loops, as the timer lists them. The reset pins have no input delay by
# design: they are bounded by a maximum delay.
set listing $build/reports/$stage.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $listing
set file [open $listing]
set text [read $file]
close $file
set unconstrained 0
set counting 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
    set counting 1
    continue
  }
  if {$counting && [string trim $line] ne ""} {
    incr unconstrained
  }
}
puts $audit "unconstrained $unconstrained"

# MACROS
set illegal 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  }
}
if {[catch {check_placement} message]} {
  incr illegal
}
puts $audit "illegal_macros $illegal"

# SUPPLIES
# Every supply pin of every instance must sit on a supply net, and each
# supply net must form one grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      incr unconnected
    }
  }
}
puts $audit "unconnected_supplies $unconnected"

# ROUTES
# After detailed routing every signal net with two or more pins has wires.
if {$stage in {droute eco final}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $audit "unrouted_nets $unrouted"
}
close $audit
