# FLAT TIMING OF THE ASSEMBLY
# The top's routed netlist with all four partitions as their own routed
# netlists, each with its extracted parasitics, timed in one mode at one
# corner. The partitions' timing views are not read, so every path across a
# boundary is timed through the partition's real cells and wires.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_build $::env(FLAT_TOP_BUILD)
set part_build $::env(FLAT_PART_BUILD)
set out $::env(FLAT_OUT)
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

# WHOLE ASSEMBLY
set report [open $out w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "flat %s %s setup %.3f tns %.3f hold %.3f" $mode $corner $setup \
  [sta::total_negative_slack -max] $hold]

# ACROSS EACH BOUNDARY
# Paths into a partition end on its registers and start outside it; paths
# out of it start on its registers. Each context is reported alone, since
# the four instances see different wires at the top.
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach instance $partitions {
  set inside [get_full_name $instance]
  set pins [get_pins $inside/*]
  set inputs [get_pins -filter "direction == input" $inside/*]
  set outputs [get_pins -filter "direction == output" $inside/*]
  puts $report "context $inside in_setup [worst max -through $inputs]"
  puts $report "context $inside in_hold [worst min -through $inputs]"
  puts $report "context $inside out_setup [worst max -through $outputs]"
  puts $report "context $inside out_hold [worst min -through $outputs]"
}
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file rootname $out].setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file rootname $out].hold.txt
