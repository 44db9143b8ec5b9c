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

# ROAD MEMORY CLOCKS
# Port 1 of each memory runs on a shaped copy of clk that rises with clk
# through the gate's B pin and falls after the delay chain through its
# inverted A_N pin. Both edges are derived from the rising edge of clk
# (-edges 1 1 3), so the timer takes the fall through the chain at every
# corner and never from the falling edge of clk. The 1 ps shift only puts
# the fall after the rise in the ideal waveform. Without it the timer pairs
# the edges the wrong way round and reports a low pulse of -3.06 ns at the
# memory pin.
# Port 0 runs on clk divided by two. Its clock is defined on the buffer
# after the phase register, since one on the register's own output stops
# the tree builder.
foreach quadrant {0 1 2 3} {
  foreach lane {0 1 2} {
    set memory u_road_ram_q${quadrant}_l${lane}
    create_generated_clock -name clk_sram_p1_q${quadrant}_l${lane} -source [get_ports clk] \
      -master_clock clk -edges {1 1 3} -edge_shift {0 0.001 0} [get_pins $memory.u_shaper.u_gate/X]
    create_generated_clock -name clk_sram_p0_q${quadrant}_l${lane} -source [get_ports clk] \
      -master_clock clk -divide_by 2 [get_pins $memory.u_divider.u_buffer/X]
  }
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The kit's view of the memory is typical only, with an input hold of
# -0.056 ns, while simulation gave up to +0.35 ns on port 0 and +0.29 ns on
# port 1 at ss. Where the layout steps time the memory on that view, hold at
# its pins is repaired with that difference in hand. The characterized views
# carry the simulated hold themselves and need no margin. The port clocks
# reach nothing but the memories, so their hold uncertainty covers exactly
# those pins.
if {$mode eq "layout" && [llength [get_libs -quiet *sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C*]]} {
  set_clock_uncertainty -hold [expr {0.05 + 0.41}] [get_clocks clk_sram_p0_*]
  set_clock_uncertainty -hold [expr {0.05 + 0.35}] [get_clocks clk_sram_p1_*]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The road memory takes twice the derate on every view. The kit's is
# typical only, and the characterized ones come from a netlist without the
# array's wires, reduced to two whole rows and not checked against the whole
# netlist.
set memory [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $memory
set_timing_derate -late 1.10 -cell_delay $memory

# SLEW
# Every clock and data path is held to 0.75 ns, the memory's address and
# mask pins included, whose 0.04 ns limit in the kit's view no cell meets.
# The read data are the exception. The memory's dout pins rise in 1.3 to
# 1.8 ns at ss, its own edge, which no buffer can shorten, so the paths that
# the port clocks launch are held to the capture flop's Liberty limit of
# 1.5 ns instead. Each of those pins drives one gate or flop beside it, which
# keeps the rise under that limit. OpenSTA only tightens a limit per clock,
# so the design takes 1.5 ns and the clocks the rest. A net that no clock
# reaches, such as the reset pins' own, keeps its cells' Liberty limit.
# The layout steps hold every pin to 0.75 ns, since test_mode, held there by
# case analysis, reaches its loads with no clock and would be left at 0.82
# ns. Its read-data nets are kept from repair there and only reported.
if {$mode eq "layout"} {
  set_max_transition 0.75 [current_design]
} else {
  set_max_transition 1.5 [current_design]
  set_max_transition -clock_path 0.75 [all_clocks]
  set_max_transition -data_path 0.75 [get_clocks {clk cfg_clk}]
}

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
