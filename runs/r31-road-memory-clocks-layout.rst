R31: the road memories' port clocks in the layout
=================================================

The change's files stand in ``next/memory-clocks`` until it is signed off
(``make NEXT=memory-clocks TARGETS``), and the paths below are relative to
that tree.

Both levels were rebuilt with ``make all`` (8 threads) on the RTL of commit
``50f6fd2``, in which each road memory's port 1 runs on a shaped copy of
``clk`` (a chain of four delay cells and a gate, ``u_shaper``), its port 0
on ``clk`` divided by two (``u_divider``), and the read word is taken by 32
capture registers (``road_word_q``) beside the memory. The figures below are
from the layout of commit ``ab593b6``. The partition was built once and did
not change; the top went through several layouts, each judged at global
routing or after the ECO, and the flow changes that they asked for are
listed under each cause.

Constraints
-----------

Each memory has two generated clocks of ``clk``: ``clk_sram_p1_q*_l*`` on
the gate's output, with both edges taken from the rising edge of ``clk``
(``-edges {1 1 3}``), and ``clk_sram_p0_q*_l*`` on the divider's buffer,
divided by two. The 1 ps shift of the fall is needed by OpenSTA: without it
a small test read a low pulse of -3.06 ns at the memory pin (slack -3.96)
in ``openroad`` and ``sta``, while the router's own timer read it right.
In the layout steps the port clocks carry a hold uncertainty of 0.46 ns
(port 0) and 0.40 ns (port 1), so that the simulated input hold of up to
+0.35 ns, against the kit's -0.056, is met before the characterized views
exist. Sign-off's ``sdc``, ``exceptions``, ``constrained`` and ``clocks``
groups passed on the top.

Causes and fixes
----------------

- The shaping gate, placed freely, stood 312 um from its clk1 pin, and the
  tree builder read 0.91 ns of slew on the shaped clock. Each memory now
  has three regions, three rows deep: the capture registers along the
  dout1 pins, the chain and gate beside clk1, the divider beside clk0.
- With five-row regions that filled the southeast top channel, repair
  buffers zig-zagged along it and the capture paths of
  ``u_road_ram_q3_l2`` missed setup by 3.32 ns at global routing. Repair
  buffers also join the group of the cell that they serve, and filled the
  regions until the ECO's cells found no room (DPL-0036). The groups are
  released once global placement is legal.
- Placement took one divided clock through two repair inverters and
  440 um of wire (0.9 ns of slew). The divider's buffer now sits on its
  register's own output, with the data loads behind a buffer of their own.
- With a zero rising-edge arc on dout1, hold repair put 60 cells (32 of
  them clkdlybuf4s50_1) between one memory and its capture registers. The
  run-time view now gives dout1's rising arc the return to zero of the
  period bench at ff, 1.80 ns; dout0's stays zero.
- Global placement left capture registers up to 250 um from their pins
  (limit 27.6 fF), and repair put 0.80 ns of buffers on a read path; hold
  repair on the global routes then put 2.25 ns of delay cells on a path
  whose hold was met by 1.0 ns. The registers now stand over or under their
  own pins, and the nets from the pins are kept from repair.
- The ECO's boundary clocks fell short on the capture registers of
  ``u_road_ram_q3_l2`` (0.36 ns added for a 0.60 ns gap) and found no cell
  for an 11-register leaf of the map distribution, and the port clocks
  failed (0.324 and 0.417 ns early, limit 0.30). The ECO now makes two
  passes and splits a leaf that no cell can drive.
- Five antenna diodes and load gates left at the far end of the
  ``test_mode`` net after its repeaters read 0.803 ns of slew at ss and
  failed sign-off's electrical check. The ECO takes such cells out and
  repairs the antennas of the new routes.

Results
-------

Sign-off (``--only slack,electrical``, both groups passed at both levels),
in ns:

================  ================  ================  ================  ================
Level and mode    ss setup, hold    tt setup, hold    ff setup, hold    Release 1.2
================  ================  ================  ================  ================
Partition func    +0.026, +0.400    +0.749, +0.169    +1.046, +0.077    +0.056, +0.070
Partition shift   +15.374, +0.400   +16.097, +0.169   +16.394, +0.077
Top func          +0.667, +0.484    +1.411, +0.202    +1.705, +0.099    +0.370, +0.090
Top shift         +1.527, +0.484    +5.428, +0.202    +6.918, +0.099
================  ================  ================  ================  ================

Flat timing of the assembly: func setup +0.380 ns at ss, hold +0.102 ns at
ff; shift setup +1.415 ns at ss, hold +0.102 ns at ff. The second budget
version holds in all four contexts, the port clocks pass (worst register
0.220 ns early at ss, 0.102 ns at ff; memory clock pins at most 0.119 ns),
``make sram-hold`` passes (+0.281 ns at ff, +1.070 ns at ss, both on
dout0), and ``make memory-clock-edges`` passes at every corner with every
edge within 1 ps of the circuit's.

=========================  ===============  ===============  ===============
Memory port clocks         ss               tt               ff
=========================  ===============  ===============  ===============
clk1 high phase            2.952 to 3.013   1.686 to 1.718   1.118 to 1.137
clk1 low phase             6.246 to 6.307   7.541 to 7.573   8.122 to 8.141
Chain, input to A_N        2.852 to 2.895   1.649 to 1.673   1.096 to 1.111
clk0 high phase            9.130 to 9.183   9.203 to 9.234   9.231 to 9.247
=========================  ===============  ===============  ===============

The road words now start at the capture registers and reach the
partitions at 42.8 to 49.1% of the period at ss (budget 80%), with setup
slack +2.648 to +3.341 ns and hold +1.282 ns at ss and +0.401 ns at ff.
The capture itself has +4.567 ns of setup at ss and +1.132 ns of hold on
the kit's view of the memory. Its worst path
(``u_road_ram_q2_l1``) reads::

   9.294 v u_road_ram_q2_l1.u_sram/clk1      shaped fall, late
   9.694 v u_road_ram_q2_l1.u_sram/dout1[4]  0.400 ns read on the kit's view
  14.263   data required time                setup of sdfxtp_1 0.424 ns

With the read of 4.99 ns after the fall that the period bench gave at ss,
and the view's 10% derate, that path would miss by 0.52 ns, and the
twelve memories' capture paths by 0.15 to 0.52 ns; with a 5% derate they
would stand between -0.27 and +0.10 ns.

Clock tree
----------

The top's tree from ``make clock-arrivals``, cells from the clk pin and
insertion delay in ns:

=============================  =====  ======  =======================  =======================
Sinks of ``clk``               Sinks  Cells   ss min / mean / max      ff min / mean / max
=============================  =====  ======  =======================  =======================
Partition clock pins           4      12      3.792 / 3.833 / 3.878    1.370 / 1.395 / 1.420
Shaping gate and chain inputs  24     17-19   5.543 / 5.598 / 5.693    2.008 / 2.050 / 2.080
Memory clk1 pins               12     18-24   5.864 / 5.908 / 5.996    2.115 / 2.152 / 2.180
Divider registers              12     14-17   4.474 / 4.603 / 4.816    1.635 / 1.688 / 1.752
Memory clk0 pins               12     16-19   5.415 / 5.584 / 5.903    1.928 / 1.997 / 2.091
Capture registers              384    18-20   5.787 / 5.906 / 6.180    2.088 / 2.165 / 2.274
Top registers                  3146   14-21   4.474 / 5.806 / 6.180    1.635 / 2.108 / 2.274
=============================  =====  ======  =======================  =======================

The builder balances the pins behind the shaping gate and the divider
with the registers, so the divider's register is clocked about 1.2 ns
early at ss and the gate's input 0.3 ns early. The tree is deeper than
release 1.2's (partition pins 8 to 9 cells at 3.13 to 3.18 ns, top
registers 13 to 16 cells at 4.74 to 5.35 ns).

A shallower trunk was tried on the same placement and judged at global
routing. Neither setting made it shallower: the depth follows the sinks
that need their clock early (the partitions by 2.1 ns, the dividers by
1.2 to 2.0 ns) at the far end of the northwest bank, not the cells.

======================================  ===========  =======  =============  ======
Tree builder settings                   Registers    Depth    Global route   Cells
                                        (ss, est.)            setup, hold
======================================  ===========  =======  =============  ======
clkbuf_4, 8, 16 (kept)                  6.328        11-19    +0.466 -0.099  30,290
clkbuf_8, 16, 400 um between cells      7.920        18-27    +0.083 -0.124  31,340
clkbuf_16 alone                         6.951        13-24    +0.756 -0.100  29,441
dividers marked as leaves               6.328        11-19    +0.466 -0.099  30,290
======================================  ===========  =======  =============  ======

Cells
-----

The top has 31,079 cells after routing (310,848 um2), against 27,655
(276,762 um2) in release 1.2. ``make census`` counts 1,920 hold buffers
(1,063), 1,520 of them on the register port: the margin of 0.41 ns at the
memories' port-0 pins and the zero return on dout0 into the controllers.
Clock tree buffers are 695 (482), and the ECO's clock delay cells 184
(37).

What was not run
----------------

- The characterized views of the memory do not exist yet, so the memory
  is timed on the kit's typical view with the 10% derate, and the capture
  slack with the simulated read is an estimate from one figure.
- Only sign-off's slack and electrical groups ran at both levels, and its
  sdc, exceptions, constrained and clocks groups at the top. DRC, LVS, IR,
  equivalence of the routed netlists, the scan shift and the four-state
  simulation of the new layout, and the hand-off were not run.
- The return to zero of port 0 was not taken from a bench, so dout0's
  rising arc stays zero and its hold repair is pessimistic.
- The layout picture in the documents was not redrawn. The picture of this
  layout, with the regions framed, was drawn to the build folder.

Characterized views
-------------------

The top was built again with ``make SRAM_VIEW=char`` on the memory's
characterized ss view. The tt and ff views did not exist yet, so the layout
and the figures below take the kit's view (with the 1.80 ns return on
dout1) at tt and ff, from a scratch copy of the view folder. On R31's layout
the ss view read the capture at -0.49 ns, the register read at -2.07 ns and
1,552 pins over the slew limit. We changed four things.

- The memory takes the common 5% derate and no layout hold margin unless
  the kit's typical view is loaded. The read data that the port clocks
  launch are held to the capture flop's 1.5 ns slew limit, since dout rises
  in 1.3 to 1.8 ns at ss whatever drives it. The clocks' own paths stay at
  0.75 ns. OpenSTA only tightens a limit per clock, so the design takes
  1.5 ns in the sign-off modes and the layout steps keep 0.75 ns.
- Each memory's capture registers get a clock buffer and a delay cell after
  the tree, so that their early clock comes 0.80 ns after the shaper's late
  input at ss (``capture_skew`` in the settings, derived there). The ECO
  aims the shaper's input at that skew. A first trial set the late
  arrivals 0.80 ns apart, which the setup check read as 0.35 ns, since the
  two clocks share only the root of the tree.
- Each ``read_word`` flop and the gate that holds its word stand at their
  own dout0 pin, in a four-row region, with both nets kept from repair.
  Synthesis on the ss view had put 394 inverters on the read-data nets,
  which the floorplan takes out.
- Repair buffers leave the regions' groups before the first legalization.
  With the ss view they filled one read region (DPL-0036).

=============================  =================  =================  =================  =================
Path (worst, ns)               Before, ss setup   Before, ff hold    After, ss setup    After, ff hold
=============================  =================  =================  =================  =================
Capture of dout1               -0.248             +1.171             +1.043             +0.800
Register read (read_word)      -1.804             +0.259             +1.663             -0.094
Port 1 address and select      +1.528             +0.537             +1.391             +0.556
Port 0 pins                    +4.948             +0.566             +5.087             +0.507
road_def, func                 +2.648 to 3.341    +0.401 to 0.496    +2.176 to 3.384    +0.754 to 0.888
road_def, shift                +33.389            +0.401             +32.917            +0.754
=============================  =================  =================  =================  =================

The "before" column is R31's routed top timed with the same views. road_def
hold at ss is +2.125 to +2.667 ns after (+1.282 to +1.583 before) in both
modes. The capture registers stand up to 0.95 ns later than the
partitions' registers at ss.

The register read's hold at ff is the kit's zero return on dout0 against a
flop at the pin. The ss view returns the word 4.18 ns after the rise at
5 fF, so the ff view should clear it.

Sign-off (``--only slack,electrical``) on this layout passed electrical and
slack at ss (setup +0.376, hold +0.466, pulse width +0.573 ns at
``u_road_ram_q3_l0.u_sram/clk1``) and failed hold at tt and ff only on the
register read (-0.059 and -0.090 ns, 358 endpoints at ff). The partition
passed unchanged (+0.026, +0.077 ns). Flat timing: func ss +0.240/+0.341,
shift ss +1.399/+0.470, setup at ff +2.982 and +6.873 ns, hold at ff
-0.094 ns on the register read.

=================  =================  =================  =================
Port clocks        ss                 tt                 ff
=================  =================  =================  =================
clk1 high phase    2.943 to 3.034     1.668 to 1.723     1.101 to 1.139
clk1 low phase     6.225 to 6.316     7.536 to 7.591     8.120 to 8.158
clk0 high phase    9.143 to 9.182     9.209 to 9.231     9.234 to 9.245
=================  =================  =================  =================

``make memory-clock-edges`` passes at all three corners. The ss view asks
2.2 ns of high phase on clk1 and 4.0 ns on clk0.

=============================  ==========================  ==========================
Sinks of ``clk`` (ns)          ss                          ff
=============================  ==========================  ==========================
Partition clock pins           4.036 to 4.109              1.460 to 1.499
Partition registers (means)    6.201 to 6.284              2.249 to 2.290
Shaping gate and chain inputs  5.440 to 5.718, mean 5.594  1.983 to 2.093, mean 2.046
Capture registers              6.830 to 7.178, mean 7.021  2.536 to 2.668, mean 2.603
Divider registers              4.768 to 4.895, mean 4.837  1.762 to 1.802, mean 1.775
Memory clk1 pins, rise         5.754 to 6.025              2.094 to 2.197
Memory clk0 pins, rise         5.711 to 5.870              2.061 to 2.097
Top registers                  4.768 to 7.178, mean 6.128  1.762 to 2.668, mean 2.233
=============================  ==========================  ==========================

Still open:

- The tt and ff views. Until they are recorded, hold at tt and ff is judged
  on the kit's view, and the register read fails there.
- ``make port-clocks`` fails at ss on three clk1 pins, 0.51 to 0.53 ns
  ahead of their partition's registers (limit 0.50), and passes at ff.
  Port 1's address setup, which that limit stands for, is +1.391 ns.
- ``make sram-hold`` fails at ff on the register read for the same zero
  return (-0.094 ns). On the characterized views the timer's own hold
  check counts each read from the rising edge with the view's return arc,
  as this check does by hand, so it can be retired once SRAM_VIEW=char is
  the default.
- The first pulse-width figure at ss in our own session was +0.02 ns at
  clk1 without pessimism removal. The 2.2 ns of the view has no margin.

Netlist simulation
------------------

The sign-off command's gate-level runs failed on the routed top, all 12
runs from every start, while the synthesized netlist passed and the routed
one proved equal to the RTL: ``cfg_rdata`` read ``80000000`` while
``cfg_ack`` was low (``test=walk``, cycle 84). The simulations give
``clkdlybuf4s50_1`` and ``clkdlybuf4s25_1`` their delays, 0.75 and 0.6 ns
(``tb/clock_cells.v``), so that the shapers' clocks rise, and the layout
had also used those two cells elsewhere: 259 of them, hold cells on data
paths and clock delay cells in the tree's leaves. A clock behind such a
cell was 0.6 to 0.75 ns late in a simulation where every other cell takes
no time, so its flops raced their neighbours.

The two cells now serve the shapers alone: they are in the layout's
``DONT_USE`` and out of the clock-tree and ECO delay-cell lists, which take
the ``_2`` sizes instead. With both levels rebuilt (commit ``1d207d0`` and the
two after it), only the 48 shaper cells are of them, and gate-level
simulation passes at both levels, 24 of 24 runs each (synthesized and
routed netlists, four starts). The routed top then read setup +0.295 ns
and hold -0.110 ns in the flow on the kit's view at ff, the register-read
hold of the open item above.

The register read's finder in ``memory_clocks.tcl`` also had to look up to
ten cells behind the ``dout0`` pin: the new synthesis built one bit's hold
from two levels of gates, and hold repair buffered the second.

On the characterized views
--------------------------

With the record of R32 committed, the top was rebuilt with
``SRAM_VIEW=char`` (the partition unchanged) and the sign-off command's
slack and electrical groups were run on it with the committed
configuration, which names the three views::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.86391 ns (at least 0),
         u_clk_reset.retime2$_DFF_P_/Q to u_quadrant1/rst_n; 3 of 8162 endpoints miss
   figures: period_ns=9.259 setup_slack_ns=-0.86391 hold_slack_ns=0.096549

Every memory path meets setup and hold at every corner on the views,
hold at ff included, so the register read's hold miss on the kit's view
is gone. The one miss is the reset branch to the partitions: the clock
of its source register, the top's reset synchronizer, stands at 6.93 ns
at ss behind an ECO delay cell, aimed with the partitions' port registers
at their mean, and the branch's 3.6 ns of buffers no longer fit. The
deeper tree of this change moved that mean from about 5.3 to 6.2 ns. The
fix is to clock that register early, not at the partitions' mean, and it
was not made in this run. Flat timing, the project's own checks and the
rest of sign-off were not run on this layout.

The memory paths of this layout, timed at the top on the characterized
views (10% derate on the memory, 5% elsewhere, the partitions by their
timing views, not flat), against R29 on the kit's view (flat, in the
second budget version):

=====================================  ===================  ==============================
Worst slack (ns)                       R29, kit's view      R31, characterized views
=====================================  ===================  ==============================
``road_def`` setup at ss               +0.745               +2.76, +2.17, +2.28, +2.38
                                                            (``u_quadrant0`` to ``3``)
``road_def`` hold at ff                +0.218               +0.72
Capture beside the memory, setup ss    --                   +0.86
Capture beside the memory, hold ss/ff  --                   +0.70 / +0.43
Register read, setup ss                half a cycle         +0.83
Register read, hold ff                 --                   +0.25
All paths, hold (sign-off, 3 corners)  +0.090               +0.097
=====================================  ===================  ==============================

``road_def`` now launches from the capture register a full cycle ahead of
the partition's pin register, where in R29 it left the memory half a cycle
after the falling edge, hence the larger setup figures.
