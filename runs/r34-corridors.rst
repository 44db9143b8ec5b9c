R34: the top's corridors held to 60% on the memory views
========================================================

R33's last build passed every sign-off check at both levels, but the
router's count across the top's corridors (``make corridors``) put five
cuts over the plan's 60% of their tracks. This run found why, changed the
floorplan, and rebuilt the top ten times to global routing, each build in
about three minutes from the floorplan, and twice more to the end. The
partition was not rebuilt. The release run (R35) rebuilt the last build
from a clean checkout, byte for byte.

Causes
------

A script of the run listed every net whose guides cross each cut and
traced it through its buffers to its driver and loads.

- East of the northwest pair, 42 of the 245 nets were road words of the
  southeast bank's top row. Their capture registers stand under the
  notch's south edge, and the repair placed their repeaters west along the
  top channel and down the northwest pair's east side, the shortest way to
  u_quadrant3's pins, where the plan brings them down between the pair and
  the bank.
- In the northwest pair's channel both partitions' port-1 addresses come
  up from pins at the partitions' inner ends. The plan had sent them down
  the pair's outer sides and counted none in the channel.
- Across the line between the southeast pair and the bank, 620 of the
  1,229 nets were the merge's own, and 125 the register file's: the hub
  spread its logic east of that line, over 900 nets that the plan does not
  count.
- The southeast top channel now holds the top row's capture registers,
  their shapers, clock and scan, and carried 14 nets beyond the 64 words.

Builds
------

Each build changes one thing against the one before, unless it says
otherwise. Use is routed nets over the cut's tracks after the router's
layer adjustments; a figure over 60% is a miss.

=====  ==============================================  ====  =====  =======  ====  =========  ========
Build  Change                                          Past  Pair   East of  West  Southeast  Top
                                                                    pair           pair to    channel
                                                                                   bank
=====  ==============================================  ====  =====  =======  ====  =========  ========
R33    last build of R33                               64%   70%    68%      58%   62%        63%
1      32 waypoint repeaters for each top-row memory   56%   74%    54%      57%   60%        62%
2      1 with the pair channel 16 to 22 um             54%   33%    55%      55%   63%        62%
3      1 with the band's east end kept free of logic   60%   60%    63%      55%   35%        62%
       up to the notch's line
4      3 with the west edge's track registers at the   68%   97%    71%      --    --         70%
       foot of a corridor beside the notch's line
5      2 and 3                                         60%   21%    66%      58%   33%        62%
6      5 with the free east end in the band only       55%   42%    56%      58%   42%        66%
7      6 with the top channel 25 to 32 um, taken from  50%   61%    46%      59%   47%        61%
       the shared strip below the top row
8      7 with the top channel 35 um, the box 2.72 um   57%   44%    60%      55%   39%        59%
       taller
9      8 with the shared strip back at 90 um           57%   40%    58%      57%   39%        63%
=====  ==============================================  ====  =====  =======  ====  =========  ========

The counts moved by up to 8 points between builds on changes far from
the cut. East of the northwest pair moved from 46% to 66% with the
placement of the northwest bank's register-port logic, which crosses the
pair's line on whichever side the placer puts it. Build 4 drew more of
that logic into the new corridor beside the notch and was dropped. Build
8 held every cut and is the floorplan of release 1.3. Its tightest cuts
are east of the northwest pair (59.5% routed, 59.8% in the plan) and the
southeast top channel (58.6%).

The floorplan as built
----------------------

- The plan (``scripts/floorplan_bank.py``) gives each top-row memory of the
  southeast bank a box of 32 repeaters, 25 um east of the bank's traffic
  line and under the northwest pair's pin channel. The floorplan inserts
  one ``buf_8`` on each road word between its capture register and the
  partition pin, puts it in a region of the box's own and keeps it from
  resizing and removal.
- The northwest pair's channel is 21.16 um (22 um asked, on the pin grid),
  and the plan counts both partitions' port-1 addresses in it.
- The band's east end beyond the southeast bank's traffic line, from the
  southeast pair's top to the northwest pair's bottom, is a channel under a
  soft blockage.
- The southeast bank's shared strip asks for 83.1 um, one memory step less
  than the northwest's, and its top channel for 34.6 um. The box is
  2,692.84 x 2,970.24 um (7.998 mm2, L 5.999 mm2), the notch's corner at
  (1,346.42, 1,485.12).

Builds 8 and the final one to the end
-------------------------------------

Build 8 went on to the end, then through the project's checks and a top
sign-off run that reached LVS. Three faults came out, none of them in the
corridors:

- The ECO's boundary clock step stopped on DPL-0033: a locked tie cell
  stood against a new clock buffer and kept its padding only by failing
  ``check_placement``. The ECO's legalization now leaves tie cells free,
  and the legalizer moved that one by 2.76 um.
- The cell census failed on two of the ECO's slew repeaters
  (``eco_repeater14`` and ``15``, ``buf_8``) between a capture delay cell
  and its two capture clock buffers in ``u_road_ram_q2_l1``. One delay cell
  ahead of both buffers left their inputs at 0.45 to 0.56 ns at placement
  for every size, and at 0.7 ns once routed. The clock tree stage now puts
  a delay cell beside each buffer and takes a size whose slew there is
  within the delay cells' 0.20 ns: ``clkdlybuf4s50_2``, 0.078 ns, with the
  capture registers' early clock 0.78 to 0.89 ns after the shaper's input
  against the aim of 0.80 ns.
- The final build's census then failed on ``antload212``, a ``buf_1`` that
  the antenna repair put on a trunk net of ``clk`` in the southeast bank's
  gap. The census now counts an antenna load gate on a clock net as a
  clock load. Any other layout buffer that reaches a clock port still fails
  it, as the ECO's repeaters did.

The plan's own check of the floorplan DEF matched a memory by its
wrapper's name, and found 33 placed instances once the waypoint
repeaters stood in the wrapper. It now matches the macro alone.

The final build's whole sign-off run at the top then failed one group
besides the comparison with release 1.2's record and the check of the
partition's run that follows it::

   FAIL  clocks       14 of 16 items passed, 465 s
           fail slew/func/tt_025C_1v80: 190.21 ps (at most 150),
           u_merge.u_rank.group_count_q[355]$_DFF_P_/CLK; 11 of 3238 pins over

The 11 pins were the sinks of one leaf of the merge's gated clock, whose
route ran round u_quadrant3's corner to two of them: 0.169 pF of wire and
0.31 ns of slew at ss. The ECO now gives a leaf whose sinks read over
0.20 ns at ss (the delay cells' limit, 150 ps at tt) a copy of its buffer
for the sinks nearer its farthest one, driven from the same net, so that
they keep their depth in the tree. Two sinks moved, the worst register
clock pin is 0.1996 ns at ss, and sign-off's clocks, slack and electrical
groups pass.

Before and after
----------------

R33's last build against the final build of this run (the flow's and the
project's reports; sign-off figures of this layout are in R35):

==========================================  ===================  ===================
Figure                                      R33, last build      R34, final build
==========================================  ===================  ===================
Corridor cuts over 60% routed               5, worst 70%         none, worst 59%
Top setup, final stage (ss)                 +0.335 ns            +0.331 ns
Top hold, final stage (ff)                  +0.093 ns            +0.115 ns
Flat setup, func ss                         +0.335 ns            +0.331 ns
Flat hold, func ff                          +0.093 ns            +0.115 ns
Capture hold at ff (``make sram-hold``)     +0.47 ns             +0.442 ns
Worst clock-tree slew (``make clock-slew``)  0.574 ns             0.339 ns
Routed top cells                            30,831               29,627
Top cell area                               296,633 um2          294,781 um2
==========================================  ===================  ===================

Every check of the project's own passed on the final build, each
self-test failed as it must, and the top's sign-off run on build 8 passed
every group that it reached (it was stopped in DRC once build 8 was
superseded); on the final build before the clock leaf's repair every
group passed but the three above::

   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        45 of 45 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  mutants      3 of 3 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 1067 s

Not checked here: sign-off of the final build, which R35 ran from a clean
checkout.
