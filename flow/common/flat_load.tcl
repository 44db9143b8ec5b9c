# The top's routed netlist with all four partitions as their own routed
# netlists, each with its extracted parasitics, timed in one mode at one
# corner. The partitions' timing views are not read, so every path across a
# boundary is timed through the partition's real cells and wires.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_build $::env(FLAT_TOP_BUILD)
set part_build $::env(FLAT_PART_BUILD)
set ::env(SIGNOFF_MODE) $mode

set name [string toupper $corner]
foreach lib [concat $::env(FLOW_LIB_$name) $::env(FLAT_SRAM_LIB)] {
  read_liberty $lib
}
read_verilog $part_build/final.v
read_verilog $top_build/final.v
link_design kedougou_trf

# PARASITICS
read_spef $top_build/final_$corner.spef
set partitions [get_cells -filter "ref_name == trf_quadrant" *]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $part_build/final_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
