R07: top floorplan by thirds
============================

The floorplan was derived again so that each quarter of the L holds about a
third of the hard objects: the northwest arm the first pair with four
memories, the southeast quarter the second pair with its two lane-0
memories, the southwest quarter the other six memories and the hub. The box
is 3,248.52 x 2,409.92 um, the L 6.61 mm2, against 9.2 mm2 in R05.

Five runs, each on a measured cause, judged at placement and global route:

===  ================================================  ======  =======  ==========
Run  Change                                            Placed  Routed   Edges over
                                                       WNS     WNS      adjusted
===  ================================================  ======  =======  ==========
1    First L; u_quadrant1's extra memories in the arm  -1.69   -2.98    25,758
2    u_quadrant0's extra memories in the arm instead   -1.29   -2.10    15,084
3    Placement density 0.30                            -1.02   -3.17    16,429
4    Bottom row lowered, east memory moved             -0.64   -2.86    10,421
5    Lane at the hand-over point, 100 um gaps          -0.44   -2.90    14,321
===  ================================================  ======  =======  ==========

Run 5 stands. Global route has no overflow: no gcell edge carries more
wires than it has tracks. In functional timing the design is at -0.34 ns
placed, +0.19 ns after the tree and +0.10 ns after global route; the flow's
layout-mode figure (-2.90 ns) is the ``scan_en`` input timed into the
``cfg_clk`` flops' scan enables from the mean ``clk`` arrival, a path that
exists only while the layout steps leave ``scan_en`` free.

Routed corridor counts against the 60% target (``scripts/corridor_nets.tcl``):

==========================================  =====  ======
Cut                                         Model  Routed
==========================================  =====  ======
Northwest corridor (528 nets)               55%    55%
Southeast pin channel, over u_quadrant2     54%    60%
Southwest lane, under the notch corner      61%    79%
Bottom port-0 band, into the hub            48%    61%
==========================================  =====  ======

The southwest lane and the bottom band are over the target and stay listed.
The longest road word is 2,125 um (from ``q1_l2``), with +0.63 ns of slack
after global route. The clock tree of this run is the flow's generic one,
with 3.5 to 5.8 ns of latency and memory clocks up to 2.9 ns after their
partition's clock pin; the planned tree is the next step.
