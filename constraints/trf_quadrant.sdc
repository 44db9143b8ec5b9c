# MODE
# Sign-off names the mode. The layout steps run without one: they time the
# functional clock and leave the scan controls free, so that the shift paths
# get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
set shift [expr {$mode eq "shift"}]

# CLOCK
set period [expr {$shift ? 40.0 : 9.259}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds both scan controls low, shift holds them high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICALS
# The views are written without a driving cell, so that the clock port's
# driver is not counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Fractions of the mode's period, counted from the mean clock arrival at the
# registers: for an input its latest and earliest arrival, for an output the
# delay outside. The first version was set by need in the plan; the second
# follows flat timing of the assembly in all four places.
set budget_version 2
set budgets {
  1 func  road_def input   0.85  0.00
  1 func  map      input   0.70  0.00
  1 func  reset    input   0.50  0.00
  1 func  test     input   0.50  0.00
  1 func  scan_in  input   0.50  0.00
  1 func  results  output  0.70  0.00
  1 func  scan_out output  0.50  0.00
  1 shift road_def input   0.25  0.00
  1 shift map      input   0.25  0.00
  1 shift reset    input   0.25  0.00
  1 shift test     input   0.25  0.00
  1 shift scan_in  input   0.25  0.00
  1 shift results  output  0.25  0.00
  1 shift scan_out output  0.25  0.00
  2 func  road_def input    0.80  0.00
  2 func  map      input    0.58  0.00
  2 func  reset    input    0.34  0.00
  2 func  test     input    0.50  0.00
  2 func  scan_in  input    0.75  0.00
  2 func  results  output   0.76  0.00
  2 func  scan_out output   0.75  0.00
  2 shift road_def input    0.57  0.00
  2 shift map      input    0.14  0.00
  2 shift reset    input    0.25  0.00
  2 shift test     input    0.25  0.00
  2 shift scan_in  input    0.31  0.00
  2 shift results  output   0.18  0.00
  2 shift scan_out output   0.31  0.00
}
set groups {
  road_def {road_def*}
  map      {map_* sl_mask*}
  reset    {rst_n}
  test     {test_mode scan_en}
  scan_in  {scan_in*}
  results  {cand_* road_read road_word*}
  scan_out {scan_out*}
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_mode [expr {$shift ? "shift" : "func"}]
foreach {version mode_name group direction late early} $budgets {
  if {$version != $budget_version || $mode_name ne $budget_mode} {
    continue
  }
  set ports [get_ports [dict get $groups $group]]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max [expr {$late * $period}] $ports
    set_input_delay {*}$outside -min [expr {$early * $period}] $ports
  } else {
    set_output_delay {*}$outside -max [expr {$late * $period}] $ports
    set_output_delay {*}$outside -min [expr {$early * $period}] $ports
  }
}
