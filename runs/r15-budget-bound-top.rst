R15: the top bound to the partition's budgets
=============================================

The partition of R14, unchanged, and the top rebuilt from synthesis. The
top now reads copies of the partition's timing views whose input setup arcs
ask for no less than the second budget version
(``flow/common/view_budgets.py``), so that its reset tree and every other
path into a partition is built to the budget and not only to the
partition's real paths (R14).

What it took
------------

Four changes to the top's flow came out of the runs on the way, each
judged before detailed routing:

- With the bound views alone, the top met timing after detailed routing
  (+0.019 ns). The slew and antenna repairs at the end of the ECO stage
  then cost the reset path 0.14 ns (-0.123 ns at finish), and no timing
  repair followed them. The ECO stage now ends with up to two closing
  rounds of timing repair.
- The next rebuild failed by 1.19 ns after detailed routing, on ``rst_n``
  into ``u_quadrant3``. It was the first in which synthesis read the bound
  view, since the rule took the view only where it already existed and so
  depended on the order of make runs. The top's reset runs from the
  synchronizer through a slew tree ten buffers deep (4.1 ns from the
  register at ss) against 34% of the period. The clock tree stage now gives
  the four partition pins a branch of their own from the tree's root, which
  the repairs buffer for delay. The pins then sit at 22% of the period
  (flat), and the top closed with +0.494 ns.
- ``make port-clocks`` then failed at ss. ``u_quadrant1``'s registers came
  0.18 ns ahead of the top's once routed, so the top registers on its
  boundary lay up to 0.360 ns after its mean. The ECO stage now delays a
  partition's clock pin as well when its registers are more than 0.03 ns
  ahead of the top's.
- That left ``u_distribute.map_slot[3]`` 0.354 ns early against the moved
  partition. The ECO step's own measure, late arrivals against the
  partition's view, put it under the register tolerance of 0.20 ns. The
  tolerance is now 0.10 ns, and early registers on one leaf share one delay
  cell. In the final run 21 memory clock pins, ``u_quadrant1``'s clock pin
  and 15 leaves (66 registers) got a cell. Two leaves were left 0.106 ns
  early and ``u_quadrant0`` 0.054 ns early, because every cell would have
  made them later by more.

Results
-------

Top flow after the ECO stage: setup +0.355 ns, hold +0.041 ns, no routing
violation. Flat timing of the assembly:

========  ======  ======  ======  ======
Mode      Setup   Setup   Hold    Hold
          ss R14  ss R15  ff R14  ff R15
========  ======  ======  ======  ======
func      +0.042  +0.250  +0.053  +0.041
shift     +0.979  +1.213  +0.053  +0.041
========  ======  ======  ======  ======

``make flat-budgets`` passes in all four contexts:

::

   mode   group     dir     seen max  budget   next    seen min  budget   next     setup    hold
   func   road_def  input      70.7%     80%    74%        0.3%      0%    -1%     0.702   0.082
   func   map       input      43.4%     58%    47%        3.2%      0%     0%     3.150   0.462
   func   reset     input      22.0%     34%    26%        5.6%      0%     0%     2.773   0.837
   func   scan_in   input      65.3%     75%    69%        2.7%      0%     0%     1.150   0.294
   func   results   output     70.6%     76%    74%        2.2%      0%     0%     0.972   0.391
   func   scan_out  output     66.2%     75%    70%        4.7%      0%     0%     0.960   0.621
   shift  road_def  input      54.8%     57%    56%        0.1%      0%    -1%    16.073   0.082
   BUDGETS PASS: version 2 holds in all four contexts

``make port-clocks`` passes: worst -0.259 ns at ss
(``u_mem_ctrl_q1_l0.web0`` against ``u_quadrant1``) and -0.116 ns at ff.
The read-data hold check gives +0.406 ns at ff and +0.605 ns at ss.

Sign-off
--------

``signoff run signoff/kedougou_trf.toml --record`` on this top failed on
two checks and passed the other 28, DRC and LVS included:

::

   FAIL  electrical   17 of 19 items passed, 211 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst antbuf23327/A 0.8091 ns (at most 0.75), ANTENNA_120/DIODE 0.8089 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed, 354 s
           fail slew/func/tt_025C_1v80: 168.98 ps (at most 150), u_merge.road_q[181]$_DFFE_PP_/CLK; 35 of 2830 pins over
   figures: ... power_mw=166.92 period_ns=9.259 setup_slack_ns=0.43963 hold_slack_ns=0.011863 ...
   SIGNOFF FAIL kedougou_trf (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record

- The clock pins over 150 ps at typical sit behind the ECO's delay cells,
  which were held only to the memories' slew limit (0.30 ns at ss). A
  clkbuf_1 or clkbuf_2 then drove up to 15 registers.
- The seven data pins are on one net that a clkbuf_4 drives to an antenna
  buffer. The flow's extraction put it under 0.75 ns, sign-off's at
  0.809 ns.
- Hold at sign-off was 30 ps under the flow's own figure (+0.012 against
  +0.041 ns), on a memory address pin behind a clock delay cell.

R16 holds the delay cells' clock pins to 0.20 ns at ss, widens the drivers
of pins within 10% of the slew limit, and aims hold at 50 ps.
