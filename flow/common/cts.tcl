# CLOCK TREE
source $::env(FLOW_COMMON)/setup.tcl
open_stage place
read_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp_* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] [[$inst getMaster] getName]
  }
}

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_propagated_clock [all_clocks]

# CLOCK GATES
# The tree is balanced at the slow corner, partly by sizing the clock gates.
# A gate made weaker than synthesis left it slows more than the buffers do
# at the fast corner, so that its registers come late where hold is timed.
# Such a gate gets its netlist size back.
dict for {name master} $gates {
  set inst [$block findInst $name]
  regexp {_([0-9]+)$} $master -> drive
  regexp {_([0-9]+)$} [[$inst getMaster] getName] -> sized
  if {$sized < $drive} {
    replace_cell [get_cells $name] $master
    puts "Clock gate $name back to $master"
  }
}

# The port budgets now count from the mean clock arrival at the registers,
# which the estimated wires settle.
estimate_parasitics -placement
read_constraints 1

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
