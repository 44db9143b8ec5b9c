R19: the notch a quarter of the box
===================================

The top drawn again so that the serializer's notch is the box's northeast
quarter (the plan's floorplan section gives the derivation). The partition
and the RTL are unchanged. Three candidates were placed, routed and
measured in build folders of their own, the last also through the ECO and
every project check.

Candidates
----------

==========================  ===========  ===========  ===========
Figure (flow)               A            B            C
==========================  ===========  ===========  ===========
Corridor, beside gap (um)   470, 80      500, 100     540, 100
Bands: notch, bottom (um)   85, 117      85, 117      202, 144
Box (um)                    3,334 x      3,375 x      3,375 x
                            3,014        3,014        3,014
Placed WNS (ns)             -0.720       -0.262       -0.350
Routed setup / hold (ns)    +0.312 /     +0.074 /     +0.314 /
                            -0.063       +0.033       +0.044
Gcell edges over            10,844       10,200       11,939
Router DRC                  0            0            0
Cuts over 60% routed        3            0            0
After ECO setup / hold      +0.048 /     +0.160 /     +0.191 /
                            +0.103       +0.098       +0.108
==========================  ===========  ===========  ===========

- A: the corridor at the southwest top row took 574 nets of 953 tracks
  (60.2%) and the beside gap 105 of 162 (65%). A cut on the notch's line
  took 896 of 1,414, of which 166 nets end at the lower row's port-0 pins
  in the gcells on that line; that cut was moved to the middle of the row.
- B: all cuts under 60%. Its first ECO aimed setup at 10 ps and ended at
  +0.021 ns on memory read data (``u_road_ram_q0_l2`` dout0 to its
  controller): a 1.43 ns hold delay put in before the clock step had
  delayed the memory's clock by 0.56 ns, and was no longer needed. With
  setup aimed at 150 ps the ECO resized it, +0.160 ns.
- C: the design review's findings (read word per memory in the model, band
  under the notch). The band took 122 nets at 147 um (62%) and 130 at
  161 um (60.2%), counting the hub's own cells that spread into it, and
  139 at 202 um (51%).

The ECO on C
------------

C's first ECO left two misses in the project's checks, both from the
southeast pair's clock, which reaches its registers 0.15 to 0.25 ns after
the top's mean:

- ``make flat-budgets``: ``road_def`` of ``u_quadrant3`` changed 0.045 ns
  before that partition's registers were clocked (earliest arrival
  -0.5% against 0%). The memories were aimed at the top's registers, which
  come before a late partition. Now clk1 is aimed at the partition, and
  clk0, whose read data have half a cycle to the top's controller, no later
  than the top.
- ``make port-clocks``: ``u_mem_ctrl_q2_l0.pending`` stood 0.316 ns before
  ``u_quadrant2`` (limit 0.30). It shares a clock leaf with registers that
  needed less delay, and the leaf's one delay cell was sized for the least
  gap. Now each band of gaps on a leaf gets its own cell. After that fix,
  ``u_distribute.map_last``, which feeds all four partitions, stood
  0.313 ns early for ``u_quadrant2``: a register that meets several
  partitions is now aimed midway between its nearest and furthest.

Aiming every partition at the latest one instead was tried once and
dropped: 100 leaves needed 0.4 to 0.5 ns, which the 0.20 ns clock-slew
limit allowed only in part, and 60 map registers ended 0.31 to 0.34 ns
early.

Checks on C
-----------

``make corridors``: all 16 cuts under 60% (worst 54%, the southeast pin
channel). ``make flat-budgets``, ``make port-clocks`` and the read-data
hold pass:

::

   flat func slow setup 0.250 tns 0.000 hold 0.328
   flat func fast setup 2.699 tns 0.000 hold 0.103
   flat shift slow setup 1.776 tns 0.000 hold 0.328
   flat shift fast setup 6.952 tns 0.000 hold 0.103
   BUDGETS PASS: version 2 holds in all four contexts
   PASS worst u_merge.stage_q[0]$_DFF_PP0_/CLK -0.246 ns (top registers of u_quadrant2, limit 0.30)
   PASS worst u_regfile.sl_mask[1]$_DFFE_PP0P_/CLK -0.097 ns (top registers of u_quadrant2, limit 0.30)
   worst 0.447 over 768 paths, u_road_ram_q1_l0.u_sram/dout1[29] -> u_quadrant1/road_def[29]

The same commit was then signed off from a clean checkout (R20).
