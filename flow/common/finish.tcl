# FILL AND FINAL VIEWS
source $::env(FLOW_COMMON)/setup.tcl
open_stage $::env(FLOW_ROUTED)

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

save_stage final
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# FINAL TIMING
extract_corners final
read_constraints 1
report_stage final
