# DETAILED ROUTE
source $::env(FLOW_COMMON)/setup.tcl
open_stage groute

# The router times the tree as built. The port budgets wait for the
# extracted wires, which place the mean clock arrival that they count from.
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
detailed_route -output_drc $build/reports/droute_drc.rpt \
  -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1

# Long routes into the memories and partitions can still break the antenna
# rules once routed. They are repaired on the routes and routed again.
if {[check_antennas] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $build/reports/droute_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $build/reports/droute_antennas.rpt

save_stage droute
extract_corners droute
read_constraints 1
set violations 0
if {[file exists $build/reports/droute_drc.rpt]} {
  set report [open $build/reports/droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
report_stage droute [list drc $violations]
