R05: top floorplan at three lanes, first derivation
===================================================

Twelve memories were placed around their partitions' road-pin ends: lane 0
across each pin channel, lane 1 beside the partition, lane 2 across from
lane 1. The longest road word was 753 um and global route had no overflow,
with every corridor within 60% of its tracks (the southeast pair's channel,
366 um, at 58%).

The die came out at 4,349 x 2,568 um. Both southeast partitions had to sit
east of the notch's edge, so about 2.4 mm2 of rows in the southwest quarter
stayed empty: an L of 9.2 mm2 against about 6 mm2 that the hard objects and
the hub need at a usual density.

=========  ==========  =======  ======  ========  ======  ============
Stage      WNS layout  TNS      Hold    Overflow  Cells   Cell area
=========  ==========  =======  ======  ========  ======  ============
place      -2.619      -143.1   +0.164  --        28,784  260,477
cts        -4.929      -709.4   +0.107  --        27,383  254,160
groute     -4.280      -623.1   +0.122  none      27,732  267,165
=========  ==========  =======  ======  ========  ======  ============

Most of the layout WNS came from two constraint faults, since corrected:
``test_mode`` was left free in the layout steps and timed the reset bypass
as a functional path, and scan chain 3 (``cfg_clk`` flops) had its ports
counted from ``clk``. In functional timing the worst path (-2.07 ns at
placement) was the register read from a far memory's ``dout0`` across the
die in half a cycle, which led to the read word being registered beside
each memory.

The floorplan was then derived again so that each quarter holds about a
third of the hard objects (R07).
