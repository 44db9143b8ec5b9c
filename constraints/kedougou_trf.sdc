# MODE
# Sign-off names the mode. The layout steps run without one: they time the
# functional clocks and leave the scan controls free, so that the shift
# paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 40.0 : 9.259}]
set cfg_period [expr {$shift ? 40.0 : 25.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The road memory has a typical view only, so it takes twice the derate.
set memory [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $memory
set_timing_derate -late 1.10 -cell_delay $memory

# The memory's address and mask pins have a 0.04 ns slew limit that no cell
# meets. They are held to this limit instead, as every other pin is.
set_max_transition 0.75 [current_design]

# TEST CONTROLS
# Functional mode holds both scan controls low, shift holds them high. The
# layout steps hold test_mode low as well: it is static in every mode, and
# left free it would time the reset bypass as a functional path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# REGISTER PORT CROSSINGS
# Request and acknowledge cross through two-flop synchronizers, and the held
# address, data and read data beside them are read only once the level has
# crossed. Every path between the clocks is bounded to one period of clk,
# which keeps the held data ahead of the synchronized level. Such paths have
# no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# Both reset pins are taken by their domain's reset synchronizer, and in test
# mode pass straight to the registers, the partitions' included. They are
# bounded by one period of clk in each mode, not timed to a clock, and have
# no hold check.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]
# Scan chain 3 runs through the register port's cfg_clk flops, so its ports
# count from that clock; the other chains are on clk.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set register_scan_in [get_ports {scan_in[3]}]
set register_scan_out [get_ports {scan_out[3]}]
set main_inputs [concat [get_ports {seg_* test_mode scan_en}] $main_scan_in]
set main_outputs [concat [get_ports {trk_*}] $main_scan_out]
set register_inputs [concat [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}] $register_scan_in]
set register_outputs [concat [get_ports {cfg_ack cfg_rdata*}] $register_scan_out]

if {$shift} {
  set_input_delay {*}$main -max 10.0 $main_inputs
  set_input_delay {*}$main -min 0.0 $main_inputs
  set_output_delay {*}$main -max 10.0 $main_outputs
  set_output_delay {*}$main -min 0.0 $main_outputs
  set_input_delay {*}$register -max 10.0 $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max 10.0 $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs
} else {
  # Segment input and track output
  set_input_delay {*}$main -max 3.6 [get_ports seg_*]
  set_input_delay {*}$main -min 0.0 [get_ports seg_*]
  set_output_delay {*}$main -max 3.3 [get_ports trk_*]
  set_output_delay {*}$main -min 0.0 [get_ports trk_*]

  # Test
  # The layout steps leave scan_en free only so that the shift paths, from
  # flop to flop, get hold repair. Sign-off holds it in both modes, so its
  # own paths are never timed at the functional period there; here they
  # would ask the whole period of the top's wire into the partitions, whose
  # pin budget is half of it, and it arrives with no delay instead.
  if {$mode eq "layout"} {
    set test_inputs [concat [get_ports test_mode] $main_scan_in]
    set_input_delay {*}$main -max 0.0 [get_ports scan_en]
    set_input_delay {*}$main -min 0.0 [get_ports scan_en]
  } else {
    set test_inputs [concat [get_ports {test_mode scan_en}] $main_scan_in]
  }
  set_input_delay {*}$main -max 4.63 $test_inputs
  set_input_delay {*}$main -min 0.0 $test_inputs
  set_output_delay {*}$main -max 4.63 $main_scan_out
  set_output_delay {*}$main -min 0.0 $main_scan_out
  set_input_delay {*}$register -max 4.63 $register_scan_in
  set_input_delay {*}$register -min 0.0 $register_scan_in
  set_output_delay {*}$register -max 4.63 $register_scan_out
  set_output_delay {*}$register -min 0.0 $register_scan_out

  # Register port
  set register_pins [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
  set_input_delay {*}$register -max 12.5 $register_pins
  set_input_delay {*}$register -min 0.0 $register_pins
  set_output_delay {*}$register -max 12.5 [get_ports {cfg_ack cfg_rdata*}]
  set_output_delay {*}$register -min 0.0 [get_ports {cfg_ack cfg_rdata*}]
}
