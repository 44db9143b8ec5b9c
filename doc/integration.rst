Integration notes
=================

kedougou-trf reaches the chip as one hard block, ``kedougou_trf``. It takes
the segment map from the segment finder on its west edge and sends tracks
to the link serializer, which sits in a notch cut out of the block's
northeast quarter. Inside, the partition ``trf_quadrant`` is placed four
times, with twelve road memories (``sky130_sram_1kbyte_1rw1r_32x256_8``)
and the hub logic around them. The block runs on ``clk`` at 108 MHz, with
a register port on ``cfg_clk`` at 40 MHz. These notes give what the chip
team needs to place, power, clock, test and time it. Coordinates and
measured figures are from the routed layout of run R29, the release run of
release 1.2 (commit ``3ab0cbb``).

Outline and notch
-----------------

The die is drawn as the whole box, and the notch is its northeast quarter.
The notch holds no rows and carries a placement blockage, and routing
obstructions on li1 to met5 start 1 um inside its west and south edges, so
that the met1 rail along its south edge stays whole. The flow places no
cell in the notch, and its wiring reaches at most 1 um into it.

=========  ========  ========  ========  ========
Item       x0        y0        x1        y1
=========  ========  ========  ========  ========
Die        0         0         2,697.44  2,964.80
Core       10.12     10.88     2,687.32  2,953.92
Notch      1,348.72  1,482.40  2,697.44  2,964.80
=========  ========  ========  ========  ========

The box is 7.997 mm2 and the L covers 5.998 mm2. The plan derives each
stretch of the box from the memories, partitions and channels (Plan,
section Box and notch).

The top's LEF abstract in the hand-off keeps the whole box as its size and
obstructs the L and a 1 um strip along the notch's west and south edges on
every layer. The strip covers the block's own wiring that reaches into the
notch (the met1 rail along the south edge by 0.24 um, strap vias and a few
signal wires) and the track pins. It is cut from the abstract that the
layout writes, which covers the whole box, and the hand-off fails if any
obstruction or pin shape lies inside the notch beyond that strip.

Pins
----

Signal pins stand 1 um into the block from their edge, on every third
routing track (every sixth along the south edge). Pins on upright edges
are met3, 1.0 x 0.30 um, and pins on level edges are met2,
0.28 x 1.0 um. Bits rise northwards and eastwards. Positions are pin
centres in the block's coordinates.

=================  ============================  ===========  =====  =========================  =====
Interface          Ports                         Edge         Layer  Position (um)              Pitch
=================  ============================  ===========  =====  =========================  =====
Clock              ``clk``                       south        met2   x 1,547.67                 --
Reset              ``rst_n``                     south        met2   x 1,544.91                 --
Clock              ``cfg_clk``                   south        met2   x 1,313.07                 --
Reset              ``cfg_rst_n``                 south        met2   x 1,310.31                 --
Segment bus        ``seg_valid``                 west         met3   y 581.74                   2.04
Segment bus        ``seg_data[159:0]``           west         met3   y 583.78 to 908.14         2.04
Track bus          ``trk_valid``                 notch west   met3   y 1,522.18                 2.04
Track bus          ``trk_data[31:0]``            notch west   met3   y 1,524.22 to 1,587.46     2.04
Track bus          ``trk_data[63:32]``           notch south  met2   x 1,388.51 to 1,431.29     1.38
Register port      ``cfg_req``, ``cfg_we``       south        met2   x 1,315.83 and 1,318.59    2.76
Register port      ``cfg_addr[15:0]``            south        met2   x 1,321.35 to 1,362.75     2.76
Register port      ``cfg_wdata[31:0]``           south        met2   x 1,365.51 to 1,451.07     2.76
Register port      ``cfg_ack``                   south        met2   x 1,453.83                 2.76
Register port      ``cfg_rdata[31:0]``           south        met2   x 1,456.59 to 1,542.15     2.76
Test               ``scan_in[11:0]``             south        met2   x 1,238.55 to 1,268.91     2.76
Test               ``scan_out[11:0]``            south        met2   x 1,271.67 to 1,302.03     2.76
Test               ``scan_en``, ``test_mode``    south        met2   x 1,304.79 and 1,307.55    2.76
=================  ============================  ===========  =====  =========================  =====

- The south pins lie on y = 0 in the gap between ``u_quadrant3`` and the
  southeast bank of memories. From west to east they run from the scan
  ports through the register port, with its own clock and reset, to
  ``rst_n`` and ``clk``.
- The segment pins lie on x = 0, centred on the hub band between the two
  pairs, where the input stage sits.
- The track pins lie on the notch's west edge (x = 1,348.72) and south
  edge (y = 1,482.40), each group starting 40 um from the corner. They
  stand on the block's side of the edge, just outside the notch's
  obstructions, so the serializer reaches them from inside the notch.

Partition pins
~~~~~~~~~~~~~~

``trf_quadrant`` is 528.54 x 530.40 um with all 401 signal pins on its north
edge, on met2 (0.28 x 1.0 um). In its own frame, from west to east:

=====================  ==============================================  ==================  =====
Group                  Ports                                           x (um)              Pitch
=====================  ==============================================  ==================  =====
Road words, lane 2     ``road_def[95:64]``                             4.83 to 61.87       1.84
Road words, lane 1     ``road_def[63:32]``                             63.71 to 120.75     1.84
Road words, lane 0     ``road_def[31:0]``                              122.59 to 179.63    1.84
Clock                  ``clk``                                         213.21              --
Map and mask           ``map_valid``, ``map_slot[1:0]``,               244.95 to 399.51    0.92
                       ``map_last``, ``map_data[159:0]``,
                       ``sl_mask[4:0]``
Candidates             ``cand_valid``, ``cand_data[119:0]``            400.43 to 510.83    0.92
Read address           ``road_read``, ``road_word[5:0]``               511.75 to 517.27    0.92
Reset and test         ``rst_n``, ``test_mode``, ``scan_en``,          518.19 to 523.71    0.92
                       ``scan_in[1:0]``, ``scan_out[1:0]``
=====================  ==============================================  ==================  =====

The lane-0 words stand next to the clock, and the window of map, candidate,
address, reset and test pins takes the east end. In the top the groups keep
this order along the pin edge, reversed in R180 and MY. The northwest pair
(``u_quadrant0`` MX, ``u_quadrant1`` R180) faces south and the southeast
pair (``u_quadrant2`` MY, ``u_quadrant3`` MY) faces north, both in the
southwest quarter, so the windows of all four open into the hub band
between the pairs (Plan, section Partitions).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on two grids:

=========  =====  =====  =========  ========================================================
Level      Layer  Width  Pitch      Use
=========  =====  =====  =========  ========================================================
Top        met1   0.48   row        rails
Top        met4   1.6    55.2       upright straps over the top's rows, cut at the macros
Top        met5   10.0   102.0      level straps across the whole L, over partitions and
                                    memories, with the block's supply pins at their ends
Partition  met1   0.48   row        rails
Partition  met4   1.6    27.6       upright straps from y 5.2 to 525.2, the partition's
                                    supply pins
=========  =====  =====  =========  ========================================================

Pitches are per net, and straps of ``VDD`` and ``VSS`` alternate at half
the pitch. The chip connects only to the met5 strap ends. On the west edge
(x = 0) there are 30 ``VDD`` and 30 ``VSS`` ends over the whole height. On
the east edge (x = 2,697.44), below the notch, there are 14 ``VDD`` and 15
``VSS`` ends. ``VSS`` straps are centred at y = 36.38 + 102k um and ``VDD``
straps at y = 87.38 + 102k um. The highest ends are ``VDD`` at 2,943.38 um
on the west edge and ``VSS`` at 1,464.38 um on the east edge. The top's met4
straps are not pins and need no connection from outside.

Inside the block the met5 straps are joined to the partitions' met4 straps
and to the memories' met4 supply bars where they cross them. The
northwest quarter, which holds six memories and no partition, is
therefore fed from the west edge alone, and the south half, with all four
partitions, from both edges.

The static IR-drop limit is 2% per rail, shared as 1.2% for the top and
0.8% for a partition. Each level is analysed fed at its own pins, the top
at the met5 strap ends and the partition at its met4 straps. The top's
analysis counts 6 mW for each memory, a figure we set rather than one from
the memory's views. In the sign-off run R29 the static drop is 0.33% at the
top (5.9 mV, 167.9 mW) and 0.008% in a partition (0.14 mV, 6.31 mW), so the
two add up to well under the 2% that a rail may lose.

Clocks
------

===========  ====================  ===================  ===============
Clock        Pin                   Functional           Scan shift
===========  ====================  ===================  ===============
``clk``      south, x 1,547.67     9.259 ns (108 MHz)   40 ns (25 MHz)
``cfg_clk``  south, x 1,313.07     25 ns (40 MHz)       40 ns (25 MHz)
===========  ====================  ===================  ===============

Both modes time with 0.27 ns of setup and 0.05 ns of hold uncertainty and
5% on-chip variation on cells and nets. The two clocks are unrelated. Every
path between them is bounded to one period of ``clk`` without clock
latency and has no hold check, because request and acknowledge cross
through synchronizers with held data beside them. The chip may therefore
take them from unrelated sources.

``make clock-arrivals`` measures the clock arrival on the routed layout,
timed flat with both levels' netlists and extracted wires in functional
mode (run R29). Times are in ns after the edge at the block's pin, midway
between the early and late arrival, as the port budgets count them.

==========================================  ==========================  ==========================
Sinks of ``clk``                            ss                          ff
==========================================  ==========================  ==========================
Input registers of ``seg_*`` (161)          5.139 to 5.192, mean 5.163  1.858 to 1.875, mean 1.870
Output registers of ``trk_*`` (65)          5.220 to 5.283, mean 5.267  1.864 to 1.887, mean 1.879
All top registers (2,738)                   4.738 to 5.352, mean 5.133  1.743 to 1.973, mean 1.856
Partition clock pins (4)                    3.127 to 3.182              1.141 to 1.158
Partition registers, mean of each (4)       5.246 to 5.315              1.913 to 1.935
Partition registers, spread within one      0.195                       0.080
Memory clock pins (24)                      5.104 to 5.298              1.861 to 1.938
==========================================  ==========================  ==========================

``cfg_clk`` reaches its 92 registers at 0.960 to 0.968 ns at ss and 0.366
to 0.369 ns at ff. Inside a partition the registers are clocked on
average 2.12 to 2.14 ns after its clock pin at ss (0.77 to 0.78 ns at ff).
Across the block, ``clk`` reaches its sinks within 0.68 ns at ss (4.738 to
5.419) and 0.23 ns at ff.

A path across a partition's boundary sees far less of that spread. The
partition's budgets count from the mean clock arrival at its own
registers, so the clock tree and its ECO aim each partition pin, each
memory clock pin and the top registers on the partition's port paths at
that mean. ``make port-clocks`` holds both ends of those paths to it,
registers within 0.30 ns and memory clock pins within 0.50 ns. In R29 the
worst is 0.224 ns at ss and 0.086 ns at ff, both at top registers on
``u_quadrant3``'s port paths.

The top's port delays count from the mean clock arrival at the block's own
port registers, not from the pin. The budgets therefore assume that the
chip's registers at the far end of each port path are clocked at the same
moment as those port registers, about 5.2 ns (``seg_*``) and 5.3 ns
(``trk_*``) after the edge at ``clk`` at ss. A chip clock that lags them
costs setup on ``seg_*`` and hold on ``trk_*``, and one that leads them
costs hold on ``seg_*`` and setup on ``trk_*``.

======================================  =================  ===================
Ports                                   Functional         Shift
======================================  =================  ===================
``seg_*`` in                            3.6 ns, 0 ns       10 ns, 0 ns
``trk_*`` out                           3.3 ns, 0 ns       10 ns, 0 ns
``cfg_*`` in and out (``cfg_clk``)      12.5 ns, 0 ns      10 ns, 0 ns
``test_mode``, ``scan_en``, scan ports  4.63 ns, 0 ns      10 ns, 0 ns
======================================  =================  ===================

The figures are the latest and earliest delay outside the block. Chain 3's
scan ports count from ``cfg_clk`` and the others from ``clk``. Inputs are
driven by ``sky130_fd_sc_hd__buf_2`` and outputs load 15 fF.

Resets
------

Both resets are active low and asserted asynchronously. Each is taken by
its domain's reset synchronizer, so its clock must run. The internal
reset follows the pin within 3 edges and is released 4 edges after the
pin rises.

==============  ========================  =====================================================
Reset           Minimum length            Alone
==============  ========================  =====================================================
``rst_n``       16 cycles of ``clk``      frames in flight are lost, ``trk_valid`` is low within
                                          3 cycles, ``PAGE``, the masks and the counters return
                                          to 0, memory contents are kept
``cfg_rst_n``   8 cycles of ``cfg_clk``   ``cfg_ack`` is low and ``cfg_rdata`` zero within 3
                                          cycles, registers and memories are kept
==============  ========================  =====================================================

A pulse shorter than its minimum is outside the specification. What
happens to a register-port transfer that meets one reset alone is tabled in
the interface note (Interface, section Resets). The constraints bound both
reset pins to one period of ``clk`` in each mode, without clock latency and
without a hold check. With ``test_mode`` high, both synchronizers pass their
pins straight to the registers.

Scan
----

The block has twelve chains of muxed scan flops, each in one clock domain.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``:

======  ===========  ======  ==============================================
Chain   Clock        Length  Runs through
======  ===========  ======  ==============================================
0       ``clk``      912     the top's registers
1       ``clk``      913     the top's registers
2       ``clk``      913     the top's registers
3       ``cfg_clk``  92      the register port's ``cfg_clk`` side
4 + 2q  ``clk``      1,299   chain 0 of partition q (``u_quadrant<q>``)
5 + 2q  ``clk``      1,299   chain 1 of partition q
======  ===========  ======  ==============================================

======================  ===============  ============  ===========================
Mode                    ``test_mode``    ``scan_en``   Clocks
======================  ===============  ============  ===========================
Functional              0                0             ``clk`` 9.259 ns,
                                                       ``cfg_clk`` 25 ns
Scan shift              1                1             both 40 ns
======================  ===============  ============  ===========================

``test_mode`` is static in every mode. With ``scan_en`` high every clock
gate is open. The flops are chained by placement after global placement,
so the order of flops in each chain belongs to the layout. The layout's
chain report of each level gives it and is part of the hand-off
(``kedougou_trf_scan_chains.txt`` and ``trf_quadrant_scan_chains.txt``).
``make scan-shift`` shifts patterns through all 12 chains of the routed
netlists.

Constraints and budgets
-----------------------

Each level has one constraint file with two modes, functional and shift,
chosen by the mode name that sign-off gives it. The partition's port
budgets are fractions of the mode's period, counted from the mean clock
arrival at the partition's own registers. They give an input's latest and
earliest arrival and an output's delay outside. One table holds both
versions, and ``budget_version`` selects the one in force, the second. All
earliest arrivals are the clock edge.

============  ==========  ==========  ==========  ==========  ================
Group         Func, v1    Func, v2    Shift, v1   Shift, v2   Seen (R29)
============  ==========  ==========  ==========  ==========  ================
``road_def``  85%         80%         25%         57%         73.0%, 55.3%
map, mask     70%         58%         25%         14%         30.4%, 7.0%
``rst_n``     50%         34%         25%         25%         21.6%, --
test          50%         50%         25%         25%         --, --
``scan_in``   50%         75%         25%         31%         61.1%, 27.6%
results       70%         76%         25%         18%         64.2%, 14.8%
``scan_out``  50%         75%         25%         31%         72.1%, 30.1%
============  ==========  ==========  ==========  ==========  ================

Results are ``cand_*``, ``road_read`` and ``road_word``. The last column
gives the latest arrival seen in flat timing, worst of the four contexts
and both corners, in functional mode and then in shift mode. Groups held
by case analysis have no timed path. The first version was set by need,
and the second follows flat timing of the assembled layout (Plan, section
Second version).

The top holds the partition to its budgets in two ways:

- The top reads copies of the partition's timing views whose input setup
  and recovery arcs for ``road_def``, map and mask, ``rst_n`` and
  ``scan_in`` ask for no less than the budget. Hold arcs and output arcs
  stay as written, since raising them would make the top's hold checks
  optimistic.
- ``make flat-timing`` times the assembly with the partitions' routed
  netlists and parasitics, both modes at ss and ff, and
  ``make flat-budgets`` holds every group in all four contexts to the
  version in force. It fails where one context lies outside.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes the hand-off from the routed databases of both
levels, with a manifest of sizes, checksums and sources::

   make handoff                              # remakes stale layouts first
   make handoff $(make -s handoff-layouts)   # the layouts as they stand

It holds each level's netlist, GDS, LEF, scan chain order and parasitics
at maximum, nominal and minimum RC, the partition's own ss, tt and ff
timing views (not the copies with raised arcs), plain SDC for each mode of
each level, and for the partition each budget version. The flat timing
reports and the budget verdict of each version come with them.

Each SDC file is made in three steps. The routed layout is read with the
constraints in the flow's timer, which names the register clock pin that
stands for the mean arrival. The constraint file is then evaluated with
its mode fixed into plain SDC commands, with the budgets written against
that pin as ``-reference_pin``. Last, the result is read on the netlist and
libraries alone in OpenSTA and in the router's timer, and both must read it
without a warning and hold exactly the source's constraints. Because the
reference pins come from one layout, the files must be made again with
every new layout. The top's files are read in that check with the kit's
own memory view and the partition's hand-off view.

Estimates
---------

Release 1.2 times the road memories on the kit's only view of them, typical
at 1.8 V and 25 C, used at ss and ff with 10% on its cell delays. The
memory has since been simulated on the kit's device models (R30) and
characterized on the clocks that the next release gives it (R32). Those
measurements contradict the kit's view at every corner, so every
read-data, address and clock figure of the memories in release 1.2 is an
estimate, and the read at ss fails:

- At 9.259 ns with an even duty cycle at ss the sense enable comes 4.91 ns
  after the falling edge, 0.28 ns after the edge that should capture the
  word. Reads need 10.5 to 11.0 ns at an even duty cycle (R30).
- A read's word comes 4.9 to 5.5 ns after the falling edge at ss, 3.4 to
  3.8 ns at tt and 2.6 to 3.0 ns at ff (port 1, 5 to 100 fF), where the
  kit's view gives 0.34 to 0.48 ns. It rises in 1.3 to 1.8 ns at ss, where
  the view gives under 0.02 ns.
- The word returns to zero after the next rising edge. On port 1 it leaves
  90% of the supply 2.2 ns after that edge at ss and 1.1 ns at ff when the
  next read takes the same word, the soonest case. Release 1.2's
  ``make sram-hold`` takes that return as zero, which is the safe side.
- The inputs have negative setup and positive hold: setup -0.31 to -0.10 ns
  and hold +0.12 to +0.35 ns at 0.15 ns transitions, against the view's
  +0.103 and -0.056 ns. On release 1.2's layout the worst memory input
  (``u_road_ram_q0_l1.u_sram/addr0[0]``) would then miss hold at ff by
  about 0.14 ns. This figure is the difference of the two holds, not a
  timing of the layout.
- The input pins load 4.7 to 4.9 fF and the clock pins 1.8 to 1.9 fF,
  where the view gives 6.9 fF.

These figures come from a netlist reduced from the kit's own to two whole
bit-cell rows, without the array's wires (which can only slow the read),
and the reduction was not checked against the whole netlist, which does
not expand in ngspice in a working session. The characterized views
therefore keep the 10% derate.

Toward release 1.3: the memory's own port clocks
------------------------------------------------

The change that makes the memory read in time is built in
``next/memory-clocks`` and is not yet signed off. ``make
NEXT=memory-clocks TARGETS`` builds it in ``build/next/memory-clocks``.
For the chip it changes:

- Latency 31 cycles (limit 32), first track beat in cycle 31. A frame uses
  ``SECTOR_MASK`` as held in cycle 26. ``PAGE`` and ``SL_MASK`` are sampled
  in the same cycles as before.
- A register write is performed within 10 ``clk`` cycles of the edge that
  takes the request (8 before). ``cfg_ack`` still rises within 12
  ``cfg_clk`` cycles.
- Port 1 of each memory runs on ``clk_sram_p1_q<q>_l<l>``, a copy of
  ``clk`` that rises with it and falls after a chain of delay cells, high
  for 2.95 to 3.01 ns at ss, 1.69 to 1.72 ns at tt and 1.12 to 1.14 ns at
  ff (extracted, R33's fourth build). The word is captured at the next edge of ``clk``
  beside the memory and reaches the partition a cycle later. Port 0 runs on
  ``clk_sram_p0_q<q>_l<l>``, ``clk`` divided by two.
- The memory is timed on its characterized views at ss, tt and ff, with
  the read arcs from the falling edge of each port clock, a rising-edge
  arc for the word's return to zero, the simulated setup and hold, minimum
  pulse widths and pin capacitances. The hand-off carries those views.
- The top's clock reaches its port registers about 1.2 ns later at ss
  than in release 1.2 (``seg_*`` 6.29 to 6.41 ns, ``trk_*`` 6.53 to
  6.58 ns in R33's fourth build), and the port delays count from those
  registers as before.

A timer that reads the block flat must model the shaped clock as the
circuit makes it. The block's SDC does so with a generated clock on each
shaping gate's output whose rise and fall both come from the rising edge
of ``clk`` (``create_generated_clock -edges {1 1 3}``, the rise through the
gate and the fall through the chain), so the high phase follows the
chain's delay at every corner. The fall carries a 1 ps edge shift only to
order the ideal waveform's two edges. Without it OpenSTA measures the low
pulse across the wrong pair of edges. A generated clock that follows
``clk``'s own falling edge, or that fixes the fall by a constant shift,
gives false or hidden misses at the memory. The divided clock is a
generated clock (``-divide_by 2``) on the divider's clock buffer.
``make memory-clock-edges`` compares the timer's edges at every memory
clock pin with those of the circuit at each corner.

Open items
----------

The road memory's read at ss (above, ``sram-read`` in
``signoff/pending``). Every other target of the specification is met in
R29, the box of at most 8.0 mm2 included, on the kit's view of the
memory. The next release's state is in the README and in runs R31 to
R33. Its own open items:

- The router's count across the corridors is over the plan's 60% at five
  cuts (62 to 70%, review row IM-18).
- No clean ``make signoff`` or release run has been made of the change.
  Its last build passes every sign-off check at both levels but the
  comparison with release 1.2's recorded figures (R33).
- Sign-off's check of the memory views ends on its time-out, since its
  logic run of the reduced netlist needs 17 to 22 hours a corner. The
  project's own check of the views stands in (``make
  sram-views-recorded``).
- One mutant of the memory controller's write hold survives sign-off's
  mutation check: the bench drives it into the controller's assertion,
  but sign-off's mutants carry no assertions, and at the pins it stays
  inside the specification (IM-13).
- The two levels hold data paths to different slew limits: the top's
  SDC to 0.75 ns, the partition to its cells' Liberty limit of 1.5 ns,
  which its own sign-off checks. Timed flat with the top's constraints,
  12,032 pins inside the partitions are over 0.75 ns at ss (worst
  1.33 ns, ``map_data_q[17]``, R33).
- The memory figures rest on a netlist reduced to two bit-cell rows, and
  the needed clock phases in the views carry no margin.

Changes since release 1.1
-------------------------

Release 1.1 kept release 1.0's outline. Release 1.2 draws the top again in
a smaller box, with the same RTL, partition, second budget version and
constraints:

- The box is 2,697.44 x 2,964.80 um (7.997 mm2, L 5.998 mm2), against
  3,374.56 x 3,013.76 um (10.17 mm2, L 7.63 mm2). The notch is still the
  box's northeast quarter, now from (1,348.72, 1,482.40).
- Every pin has moved (table above). The segment bus stays on the west
  edge and the south group on the south edge, now between ``u_quadrant3``
  and the southeast bank, and the track pins keep their places relative to
  the notch's corner.
- The power hookup has 30 and 30 strap ends on the west edge and 14 and
  15 on the east edge below the notch, at the same pitch and offsets.
- Both pairs stand in the southwest quarter, and ``u_quadrant2`` is
  mirrored (MY) where it stood in R0. The memories stand in two banks.
- At ss the clock reaches the top's port registers 0.17 to 0.35 ns later
  than in release 1.1, and the port delays count from those registers as
  before (table under Clocks).
- The ECO's last slew repair runs up to three rounds, and the reset branch
  to the partitions has a net name of its own.

Release 1.0's outline can still be built with ``TOP_PLAN=floorplan_budget.py``
in a build folder of its own, and from its release commit.

Status
------

Release 1.2 is signed off, on the kit's typical view of the memory, which
is too fast at every corner (Estimates). It is commit ``3ab0cbb``. The release run R29,
from a clean checkout of it, gave SIGNOFF PASS at ``trf_quadrant`` and at
``kedougou_trf`` in ``make signoff`` and in ``signoff run --release``,
``make handoff`` checked all 37 hand-off views, and every check of the
project's own passed. The README's table
of targets and the run records under ``runs/`` give its figures. Releases
1.1 (commit ``d2eea7e``, run R26) and 1.0 (commit ``16b5282``, runs R21 and
R22) can still be built from their commits.
