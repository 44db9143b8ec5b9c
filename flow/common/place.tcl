# PLACEMENT
source $::env(FLOW_COMMON)/setup.tcl
open_stage floorplan
read_constraints

# A tie cell that abuts some cells breaks the poly rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# FIRST PLACEMENT AND SCAN STITCH
global_placement -density $place_density
source $::env(FLOW_COMMON)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
