R12: flat timing of the assembly
================================

``make flat-timing`` on the routed top of R10 with the routed partition of
R06 in all four places, each level with its own extracted parasitics, one
mode and corner per session (``flow/common/flat_timing.tcl``). Slack in ns,
against the first budget version of the partition's ports.

========  ======  ======  ======
Mode      Corner  Setup   Hold
========  ======  ======  ======
func      ss      +0.201  +0.356
func      ff      +2.823  +0.081
shift     ss      +0.640  +0.356
shift     ff      +6.447  +0.081
========  ======  ======  ======

Worst path into and out of each partition instance (func, ss for setup and
ff for hold)::

   context u_quadrant0 in_setup 2.835 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant0/u_sector_match.cand_data[7]$_DFFE_PN0P_/RESET_B
   context u_quadrant0 out_setup 0.865 u_quadrant0/map_data_q[123]$_DFF_P_/Q -> scan_out[4]
   context u_quadrant1 in_setup 2.831 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant1/u_sector_match.cand_data[7]$_DFFE_PN0P_/RESET_B
   context u_quadrant1 out_setup 0.621 u_quadrant1/u_sweep.road_word[4]$_SDFFE_PP0P_/Q -> u_mem_ctrl_q1_l0.csb0$_DFF_P_/D
   context u_quadrant2 in_setup 2.952 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant2/u_sector_match.cand_data[7]$_DFFE_PN0P_/RESET_B
   context u_quadrant2 out_setup 0.614 u_quadrant2/map_data_q[123]$_DFF_P_/Q -> scan_out[8]
   context u_quadrant3 in_setup 2.870 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant3/u_sector_match.cand_data[7]$_DFFE_PN0P_/RESET_B
   context u_quadrant3 out_setup 0.643 u_quadrant3/u_sweep.road_word[5]$_SDFFE_PP0P_/Q -> scan_out[11]
   context u_quadrant0 in_hold 0.940 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant0/u_sweep.mem_valid$_DFF_PN0_/RESET_B
   context u_quadrant0 out_hold 0.432 u_quadrant0/u_sector_match.cand_data[108]$_DFFE_PN0P_/Q -> u_merge.hit_q[38]$_DFFE_PP_/D
   context u_quadrant1 in_hold 0.942 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant1/u_sweep.mem_valid$_DFF_PN0_/RESET_B
   context u_quadrant1 out_hold 0.448 u_quadrant1/u_sector_match.cand_data[6]$_DFFE_PN0P_/Q -> u_merge.seed_q[25]$_DFFE_PP_/D
   context u_quadrant2 in_hold 0.955 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant2/u_sweep.mem_valid$_DFF_PN0_/RESET_B
   context u_quadrant2 out_hold 0.467 u_quadrant2/u_sweep.road_word[0]$_SDFFE_PP0P_/Q -> u_road_ram_q2_l0.u_sram/addr1[0]
   context u_quadrant3 in_hold 0.984 u_clk_reset.retime2$_DFF_P_/Q -> u_quadrant3/u_sweep.mem_valid$_DFF_PN0_/RESET_B
   context u_quadrant3 out_hold 0.476 u_quadrant3/u_sector_match.cand_data[99]$_DFFE_PN0P_/Q -> u_merge.road_q[181]$_DFFE_PP_/D

Into every instance the worst path is the reset's recovery from the top's
reset synchronizer; out of it, a scan output in functional timing or a road
word into a memory controller's collision hold (+0.61 to +0.87 ns at ss).
For hold, the candidates into the merge are the closest (+0.43 ns at ff). All four
contexts close with the one constraint set, so the second budget version
has not been written yet: the rebudget from this result is the next step.
