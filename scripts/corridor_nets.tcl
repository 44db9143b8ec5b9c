# Nets whose global-route guides cross each cut line that
# scripts/floorplan_budget.py --write-cuts wrote; the counts go back to its
# --measured option. CORRIDOR_DB names a globally routed top, CORRIDOR_CUTS
# and CORRIDOR_OUT the two files.

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CORRIDOR_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cuts {}
set source [open $::env(CORRIDOR_CUTS)]
while {[gets $source line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line name axis value low high
  lappend cuts [list $name $axis [expr {round($value * $dbu)}] [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
  set count($name) 0
}
close $source
if {![llength $cuts]} {
  error "no cut lines in $::env(CORRIDOR_CUTS)"
}

# A net crosses a level cut when one of its guides spans the line's y
# within the line's x range, and an upright cut likewise.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed
  foreach cut $cuts {
    lassign $cut name axis value low high
    foreach guide $guides {
      set box [$guide getBox]
      if {$axis eq "y"} {
        set across [expr {[$box yMin] < $value && [$box yMax] > $value && [$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set across [expr {[$box xMin] < $value && [$box xMax] > $value && [$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$across} {
        incr count($name)
        break
      }
    }
  }
}
if {!$routed} {
  error "$::env(CORRIDOR_DB) holds no global routes"
}

set out [open $::env(CORRIDOR_OUT) w]
foreach cut $cuts {
  set name [lindex $cut 0]
  puts $out "$count($name) $name"
}
close $out
puts "Counted $routed routed nets across [llength $cuts] cuts"
