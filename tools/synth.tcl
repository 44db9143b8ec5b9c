proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS [file dirname $out]]
file mkdir $reports
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The slow cell library comes first, since it sets the units. Macros and
# hardened partitions follow it.
read_liberty [setting SYNTH_CELL_LIB]
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}

# Wires are estimated from the technology, not from a wire load model.
foreach lef [setting SYNTH_LEF] {
  read_lef $lef
}

# Cells without a scan twin, hold and clock cells, and the kit's special cells
set_dont_use [setting SYNTH_DONT_USE]

# REGISTERS
# Registers keep their names, bits and polarity, so that sign-off can pair
# them with the RTL; constant and equal ones stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach box [setting SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[setting SYNTH_RTL]
link_design

# CLOCK GATES
# Every gate of the RTL stays, also one whose enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "Clock gates kept: [llength $gates]"

# MEMORY CLOCK CELLS
# The delay chain and gate that shape each road memory's port-1 clock, and
# the buffer of its divided port-0 clock, stay as instantiated: their delays
# are their function, and the constraints find them by name.
set clock_cells [concat \
  [get_cells -hierarchical -quiet -filter "full_name =~ *.u_shaper.u_delay*"] \
  [get_cells -hierarchical -quiet -filter "full_name =~ *.u_shaper.u_gate"] \
  [get_cells -hierarchical -quiet -filter "full_name =~ *.u_divider.u_buffer"]]
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}
puts "Memory clock cells kept: [llength $clock_cells]"

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
report_self_check > $reports/synth_self_check.txt
write_register_record $reports/synth_registers.tsv
write_netlist $out
