R24: central-hub candidates for the 8.0 mm2 box
===============================================

The specification's limits now hold the top's box to 8.0 mm2. The
floorplan notes of release 1.1 (section Smallest box) work four arrangements
on paper.
Arrangement B, both pairs facing a hub in the middle of the L, came
nearest, so we built it with the flow in five candidates, each in a build
folder of its own (``make kedougou_trf-groute TOP_PLAN=...``), on the
release's synthesized netlist and partition. None fits the box under the
plan's rules, and release 1.1 keeps the release 1.0 outline.

The candidates' plan scripts are ``scripts/floorplan_hub.py``,
``scripts/floorplan_hub_band.py`` and ``scripts/floorplan_hub_nofence.py``.
No release uses them, so they were removed after commit ``f22f86a``, the
last commit that holds all three. Candidates 2 and 3 are commit
``0532b56``, 4 is ``c0823ce`` and 5 is ``6532ede``. Candidate 1 is
candidate 2's script without the blockage east of the memory block and at
the release's placement density of 0.40.

Arrangement
-----------

The northwest pair faces south over the hub, with a block of two by two of
its memories above it and its two lane-0 memories under its outer ends. The
southeast pair stands on the south edge west of the notch's line and faces
north onto the hub. A block of two by three memories fills the southeast
quarter, u_quadrant2's memories in its three slots nearest the pair. The
hub is the band between the pairs, the corridor between the lane-0
memories, and the southwest corner, where the segment bus and the south
pins enter.

Results
-------

Figures are the flow's own (slow corner for setup, fast for hold) and the
router's counts on the candidate's own cuts.

========================  ==========  ==========  ==========  ==========  ==========
Figure                    1           2           3           4           5
========================  ==========  ==========  ==========  ==========  ==========
Box width (um)            2,819.80    2,819.80    2,819.80    2,819.80    2,920.08
Box height (um)           2,828.80    2,828.80    3,106.24    3,215.04    3,269.44
Box (mm2)                 7.98        7.98        8.76        9.07        9.55
L (mm2)                   5.98        5.98        6.57        6.80        7.16
Placed WNS (ns)           -5.411      -1.119      -3.107      -1.267      -1.958
After the tree (ns)       +0.039      +0.288      +0.297      +0.801      -1.922
Global route              failed      failed      overflow    routed      routed
                                                  on repair
Setup, global route (ns)  --          --          -0.689      -0.526      -7.517
Setup, detailed (ns)      --          --          --          -0.559      --
Hold, last stage (ns)     --          +0.101      +0.101      +0.068      -0.064
                                      (tree)      (tree)      (detailed)  (global)
Cuts over 60%             --          --          --          4 of 8      5 of 8
Router DRC                --          --          --          0           --
========================  ==========  ==========  ==========  ==========  ==========

Candidate 1 ran at the ceiling with 40 um strips, 44 um between stacked
memories and the release's density of 0.40. The hub did not fit the band
between the pairs and spread into the 250 um column east of the memory
block, so its nets crossed the block::

   [WARNING GRT-1285] 2664 nets must cross the edge of the area from (1545.6, 0.0) to
   (2553.0, 2828.8) um, but at these settings the router counts 1232 tracks across it

Candidate 2 closed that column to logic and placed at 0.50. The hub then
stayed in the band, which is 276 um high with the pin channel and strips,
and overflowed there::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to
   536% near (924.6, 828.0) um. With 43931 tracks over 115% and 11743 gcell edges short
   of free tracks
   [WARNING GRT-1285] 2036 nets must cross the edge of the area from (924.6, 531.3) to
   (1262.7, 821.1) um, but at these settings the router counts 1126 tracks across it

Candidate 3 doubled the band to 552 um. The first global route had no edge
over its free tracks, but the 44 um strips could not take the port-0 pins
and the controller between two stacked memories. The controllers were drawn
out of them, their half-cycle read data missed, and the reroute after
repair overflowed at a strip's end::

   [INFO LPN-0116] The worst path runs from u_road_ram_q1_l1.u_sram/clk0 to
   u_mem_ctrl_q1_l1.read_word\[31\]$_DFFE_PP_/D, with slack -0.689.
   [WARNING GRT-1285] 338 nets must cross the edge of the area from (1035.0, 2594.4) to
   (1545.6, 2649.6) um, but at these settings the router counts 149 tracks across it

Candidate 4 returned to the release's 80 um strips and 60 um gaps, at
9.07 mm2. It routed with no DRC, but setup missed by 0.559 ns on the
northwest block's port-0 read data (``u_road_ram_q0_l2`` to its
controller, 3.59 ns through nine buffers and inverters, since the placer
drew the controller towards the register file in the hub) and on a lane-2
word of u_quadrant1. The ECO
stopped on a placement check (``DPL-0033``, one overlap). The routed cuts:

==========================================  ======  ==========  ==========
Cut                                         Tracks  Cand. 4     Cand. 5
==========================================  ======  ==========  ==========
Hub corridor, lane-0 row                    872,    570 (65%)   681 (70%)
                                            974
West of u_quadrant0                         328,    114 (35%)   193 (51%)
                                            379
East of u_quadrant1                         327,    175 (53%)   253 (67%)
                                            379
Northwest pin channel, west                 300,    216 (72%)   501 (132%)
                                            381
Northwest pin channel, east                 300,    153 (51%)   191 (50%)
                                            381
Southeast block into the hub                2,145,  447 (21%)   1,076 (30%)
                                            3,614
Southeast gap, middle row                   117,    85 (73%)    174 (61%)
                                            284
Southeast pin channel, over u_quadrant2     178,    281 (158%)  307 (99%)
                                            311
==========================================  ======  ==========  ==========

Candidate 4's southeast pin-channel cut ran through the pair's middle
within the channel only, where the map bus crosses to both windows.
Candidate 5 moved it to u_quadrant2's middle, from the south edge up, so
the two counts are not alike.

Candidate 5 took every fix that candidate 4's counts asked for: a 480 um
corridor, a 170 um northwest pin channel, the gap west of the block closed
to logic, and fences that were to keep each controller's registers in the
strip of its memory. The box grew to 9.55 mm2, 6% under release 1.0. The
placer did not keep the registers in their fences (``u_mem_ctrl_q1_l1``'s
``din0[9]`` stood at (1,185.4, 1,700.0), its strip at y = 2,712.5 to
2,792.5), setup fell to -7.517 ns at global routing, and five cuts stayed
over 60%.

The same candidate without the fences (``scripts/floorplan_hub_nofence.py``)
gave the same figures to the last digit at every stage, so the placer
ignored the fences altogether, and the loss of timing comes from the
candidate's geometry, not from them.

Diagnosis
---------

The arrangement fails on the stacks that the floorplan notes name. Both
pairs' windows, the memories' port 0 and the words of the far memories all
cross the hub, and the hub's own rows sit in the same place. At the ceiling
there is no room for both, and every fix that made room grew the box. The
last candidate that routed with its strips at 80 um is 9.07 mm2 with four
cuts over 60% and setup open. Closing its cuts makes it about 9.5 mm2
(candidate 5), and its port-0 read data still need the controllers beside
their memories, which the fences did not achieve.

We stopped there. Release 1.1 keeps the 10.17 mm2 outline of release 1.0,
and ``kedougou_trf:goals:die_area_um2`` stays listed in the pending file
with that figure.

Candidate 4 timed flat
----------------------

In the session of R27 candidate 4 was built again from ``c0823ce``, with
its final stage taken from detailed routing instead of the ECO that had
stopped, and timed flat with the partition (``make flat-budgets
port-clocks``). It gave the routed figures of R24 again, and:

- flat setup -0.560 ns at ss and hold +0.069 ns at ff;
- the second budget version broken in u_quadrant1's context: its lane-2
  words arrived at 82.9% of the period against 80%, and one word 0.234 ns
  before the clock against the version's hold bound;
- port clocks met at the fast corner (worst -0.173 ns against 0.30) and
  missed at the slow one: ``u_mem_ctrl_q1_l2.web0`` was clocked 0.531 ns
  before u_quadrant1's registers.

::

   MISS func road_def: 7.680 ns at u_quadrant1/road_def[76] is later than the budget of 7.407 ns
   BUDGETS FAIL: version 2 does not hold in every context
   FAIL worst u_mem_ctrl_q1_l2.web0$_DFF_P_/CLK -0.531 ns (top registers of u_quadrant1, limit 0.30)

What was not run
----------------

No candidate reached the ECO's end, so none has IR drop or a sign-off run.
Candidates 1 to 3 and 5 have no flat timing or port clocks. Candidate 1 has
no commit of its own.
