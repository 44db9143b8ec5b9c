# CLOCK TREE
source $::env(FLOW_COMMON)/setup.tcl
open_stage place
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

# The port budgets now count from the mean clock arrival at the registers.
read_constraints 1
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
