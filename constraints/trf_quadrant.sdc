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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$shift} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max 10.0 $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max 10.0 $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
} else {
  # Road memory: the words come after the falling edge and may travel far.
  set road [get_ports road_def*]
  set_input_delay {*}$outside -max [expr {0.85 * $period}] $road
  set_input_delay {*}$outside -min 0.0 $road

  # Map and mask
  set map [get_ports {map_* sl_mask*}]
  set_input_delay {*}$outside -max [expr {0.70 * $period}] $map
  set_input_delay {*}$outside -min 0.0 $map

  # Reset and test inputs, which fan out over the whole partition
  set control [get_ports {rst_n test_mode scan_en scan_in*}]
  set_input_delay {*}$outside -max [expr {0.50 * $period}] $control
  set_input_delay {*}$outside -min 0.0 $control

  # Candidates and memory address
  set results [get_ports {cand_* road_read road_word*}]
  set_output_delay {*}$outside -max [expr {0.70 * $period}] $results
  set_output_delay {*}$outside -min 0.0 $results

  # Scan outputs
  set scan [get_ports scan_out*]
  set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan
  set_output_delay {*}$outside -min 0.0 $scan
}
