# GLOBAL ROUTE
source $::env(FLOW_COMMON)/setup.tcl
open_stage cts
read_constraints
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/reports/groute_congestion.rpt

# TIMING REPAIR ON THE ROUTES
# The port budgets count from the mean clock arrival at the registers, which
# the wires of the routes settle.
estimate_parasitics -global_routing
read_constraints 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_incremental.rpt

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The antenna repair puts repeaters on long nets into the macros, behind
# wires that it does not size for slew. A second repair of the design rules
# mends them.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_antennas.rpt
check_antennas -report_file $build/reports/groute_antennas.rpt
check_placement

estimate_parasitics -global_routing
report_stage groute
save_stage groute
