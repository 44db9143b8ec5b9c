# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output.
source $::env(FLOW_COMMON)/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)
set corners [list $corner]
set name [string toupper $corner]

read_libraries
read_db $build/final.odb
# The extraction reaches the timer only through a SPEF.
extract_parasitics -ext_model_file $::env(FLOW_RCX_$name)
write_spef $build/view_$corner.spef
read_spef $build/view_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$::env(FLOW_VIEW_SUFFIX) -cell_name $level $::env(FLOW_VIEW_OUT)
