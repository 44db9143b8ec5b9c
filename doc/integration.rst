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
measured figures are from the routed layout of run R35, the release run of
release 1.3 (commit ``ba9e9aa``).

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
Die        0         0         2,692.84  2,970.24
Core       10.12     10.88     2,682.72  2,959.36
Notch      1,346.42  1,485.12  2,692.84  2,970.24
=========  ========  ========  ========  ========

The box is 7.998 mm2 and the L covers 5.999 mm2. The plan derives each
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
Clock              ``clk``                       south        met2   x 1,545.83                 --
Reset              ``rst_n``                     south        met2   x 1,543.07                 --
Clock              ``cfg_clk``                   south        met2   x 1,311.23                 --
Reset              ``cfg_rst_n``                 south        met2   x 1,308.47                 --
Segment bus        ``seg_valid``                 west         met3   y 585.82                   2.04
Segment bus        ``seg_data[159:0]``           west         met3   y 587.86 to 912.22         2.04
Track bus          ``trk_valid``                 notch west   met3   y 1,524.90                 2.04
Track bus          ``trk_data[31:0]``            notch west   met3   y 1,526.94 to 1,590.18     2.04
Track bus          ``trk_data[63:32]``           notch south  met2   x 1,386.21 to 1,428.99     1.38
Register port      ``cfg_req``, ``cfg_we``       south        met2   x 1,313.99 and 1,316.75    2.76
Register port      ``cfg_addr[15:0]``            south        met2   x 1,319.51 to 1,360.91     2.76
Register port      ``cfg_wdata[31:0]``           south        met2   x 1,363.67 to 1,449.23     2.76
Register port      ``cfg_ack``                   south        met2   x 1,451.99                 2.76
Register port      ``cfg_rdata[31:0]``           south        met2   x 1,454.75 to 1,540.31     2.76
Test               ``scan_in[11:0]``             south        met2   x 1,237.17 to 1,267.07     2.76
Test               ``scan_out[11:0]``            south        met2   x 1,269.83 to 1,300.19     2.76
Test               ``scan_en``, ``test_mode``    south        met2   x 1,302.95 and 1,305.71    2.76
=================  ============================  ===========  =====  =========================  =====

- The south pins lie on y = 0 in the gap between ``u_quadrant3`` and the
  southeast bank of memories. From west to east they run from the scan
  ports through the register port, with its own clock and reset, to
  ``rst_n`` and ``clk``.
- The segment pins lie on x = 0, centred on the hub band between the two
  pairs, where the input stage sits.
- The track pins lie on the notch's west edge (x = 1,346.42) and south
  edge (y = 1,485.12), each group starting 40 um from the corner. They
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
the east edge (x = 2,692.84), below the notch, there are 14 ``VDD`` and 15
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
the memory's views. In the sign-off run R35 the static drop is 0.21% at the
top (3.72 mV, 124.0 mW) and 0.006% in a partition (0.11 mV, 6.38 mW), so
the two add up to well under the 2% that a rail may lose.

Clocks
------

===========  ====================  ===================  ===============
Clock        Pin                   Functional           Scan shift
===========  ====================  ===================  ===============
``clk``      south, x 1,545.83     9.259 ns (108 MHz)   40 ns (25 MHz)
``cfg_clk``  south, x 1,311.23     25 ns (40 MHz)       40 ns (25 MHz)
===========  ====================  ===================  ===============

Each road memory takes two clocks of its own from ``clk``, generated beside
it. They need nothing from the chip, but a timer that reads the block flat
must model them as the block's SDC does (section Memory clocks below).

==========================  ==================================  ===================
Generated clock             Source                              Period, func/shift
==========================  ==================================  ===================
``clk_sram_p1_q<q>_l<l>``   shaping gate, port 1 (read)         9.259 / 40 ns
``clk_sram_p0_q<q>_l<l>``   divider's clock buffer, port 0      18.518 / 80 ns
==========================  ==================================  ===================

Both modes time with 0.27 ns of setup and 0.05 ns of hold uncertainty and
5% on-chip variation on cells and nets. The two clocks are unrelated. Every
path between them is bounded to one period of ``clk`` without clock
latency and has no hold check, because request and acknowledge cross
through synchronizers with held data beside them. The chip may therefore
take them from unrelated sources.

``make clock-arrivals`` measures the clock arrival on the routed layout,
timed flat with both levels' netlists and extracted wires in functional
mode (run R35). Times are in ns after the edge at the block's pin, midway
between the early and late arrival, as the port budgets count them.

==========================================  ==========================  ==========================
Sinks of ``clk``                            ss                          ff
==========================================  ==========================  ==========================
Input registers of ``seg_*`` (161)          4.779 to 4.861, mean 4.815  1.746 to 1.772, mean 1.758
Output registers of ``trk_*`` (65)          4.948 to 5.017, mean 4.982  1.778 to 1.805, mean 1.791
All top registers (3,146)                   3.561 to 6.066, mean 4.936  1.332 to 2.244, mean 1.803
Partition clock pins (4)                    2.884 to 2.928              1.049 to 1.064
Partition registers, mean of each (4)       5.057 to 5.109              1.839 to 1.856
Partition registers, spread within one      0.197                       0.079
Memory shaping gates and chains (24 pins)   4.459 to 4.574              1.642 to 1.693
Memory ``clk1`` pins, rise (12)             4.685 to 4.835              1.716 to 1.770
Memory ``clk1`` pins, fall (12)             7.671 to 7.834              2.847 to 2.910
Capture registers (384)                     5.605 to 6.066, mean 5.759  2.059 to 2.244, mean 2.131
Divider registers (12)                      3.561 to 3.930              1.332 to 1.457
Memory ``clk0`` pins, rise (12)             4.432 to 4.808              1.603 to 1.730
==========================================  ==========================  ==========================

``cfg_clk`` reaches its 92 registers at 0.991 to 1.002 ns at ss and 0.383
to 0.387 ns at ff. Inside a partition the registers are clocked on
average about 2.2 ns after its clock pin at ss (0.79 ns at ff). The
capture registers beside each memory are clocked on purpose about 0.8 ns
after the memory's shaping gate at ss, so that the read of port 1 meets
their setup, and the dividers, whose same-edge hold at the memory is met
by repair, are the earliest top registers.

A path across a partition's boundary sees far less of that spread. The
partition's budgets count from the mean clock arrival at its own
registers, so the clock tree and its ECO aim each partition pin, each
memory clock pin and the top registers on the partition's port paths at
that mean. ``make port-clocks`` holds both ends of those paths to it,
registers within 0.30 ns and memory clock pins within 0.50 ns. In R35 the
worst is 0.175 ns at ss and 0.081 ns at ff, both at top registers on
``u_quadrant1``'s port paths, and the memory clock pins lead by at most
0.392 ns at ss. The capture registers stand late on purpose, as above, and
are held on the early side only. The top's reset synchronizer is clocked
early for its branch to the partitions and is listed without a limit.

The top's port delays count from the mean clock arrival at the block's own
port registers, not from the pin. The budgets therefore assume that the
chip's registers at the far end of each port path are clocked at the same
moment as those port registers, about 4.8 ns (``seg_*``) and 5.0 ns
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
pin rises, and the domain samples its inputs from the fifth edge.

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
Group         Func, v1    Func, v2    Shift, v1   Shift, v2   Seen (R35)
============  ==========  ==========  ==========  ==========  ================
``road_def``  85%         80%         25%         57%         52.7%, 12.2%
map, mask     70%         58%         25%         14%         31.2%, 7.2%
``rst_n``     50%         34%         25%         25%         17.6%, --
test          50%         50%         25%         25%         --, --
``scan_in``   50%         75%         25%         31%         62.5%, 27.9%
results       70%         76%         25%         18%         68.2%, 15.8%
``scan_out``  50%         75%         25%         31%         70.8%, 29.8%
============  ==========  ==========  ==========  ==========  ================

Results are ``cand_*``, ``road_read`` and ``road_word``. The last column
gives the latest arrival seen in flat timing, worst of the four contexts
and both corners, in functional mode and then in shift mode. Groups held
by case analysis have no timed path. The first version was set by need,
and the second follows flat timing of the assembled layout (Plan, section
Second version). The road words now come from the capture registers beside
the memories, a full cycle before the partition takes them, so ``road_def``
sits well inside its budget, which did not change.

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
timing views (not the copies with raised arcs), the road memory's ss, tt
and ff views on the design's port clocks, plain SDC for each mode of each
level, and for the partition each budget version. The flat timing
reports and the budget verdict of each version come with them.

Each SDC file is made in three steps. The routed layout is read with the
constraints in the flow's timer, which names the register clock pin that
stands for the mean arrival. The constraint file is then evaluated with
its mode fixed into plain SDC commands, with the budgets written against
that pin as ``-reference_pin``. Last, the result is read on the netlist and
libraries alone in OpenSTA and in the router's timer, and both must read it
without a warning and hold exactly the source's constraints. Because the
reference pins come from one layout, the files must be made again with
every new layout. The top's files are read in that check with the
memory's and the partition's hand-off views.

Memory clocks
-------------

Port 1 of each memory runs on ``clk_sram_p1_q<q>_l<l>``, a copy of ``clk``
that rises with it through an ``and2b`` gate beside the memory and falls
after a chain of three ``clkdlybuf4s50`` and one ``clkdlybuf4s25``. The
word read at the fall is captured at the next edge of ``clk`` in a register
beside the memory and reaches the partition a cycle later. Port 0 runs on
``clk_sram_p0_q<q>_l<l>``, ``clk`` divided by two by one phase register
with a synchronous reset. In shift mode both follow the scan clock.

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
generated clock (``-divide_by 2``) on the divider's clock buffer. ``make
memory-clock-edges`` compares the timer's edges at every memory clock pin
with those of the circuit at each corner, within 1 ps.

The phases at the memory pins in R35, from the extracted layout:

=================  =================  =================  =================
Port clocks (ns)   ss                 tt                 ff
=================  =================  =================  =================
clk1 high phase    2.955 to 3.053     1.691 to 1.738     1.122 to 1.150
clk1 low phase     6.206 to 6.304     7.521 to 7.568     8.109 to 8.137
clk0 high phase    9.140 to 9.191     9.208 to 9.240     9.235 to 9.252
=================  =================  =================  =================

Estimates
---------

The road memory is timed on its own views at ss, tt and ff, written from
simulations on the kit's device models with the design's port clocks (run
R32), in place of the kit's view, which is typical only and too fast at
every corner. The simulations use a netlist reduced from the kit's own to
two whole bit-cell rows, without the array's wires, which can only slow the
read. The reduction was not checked against the whole netlist, which does
not expand in ngspice in a working session. Every memory figure below is
therefore an estimate, and the memory keeps a 10% derate on its cell
delays.

==========================================  ==============  ==============  ==============
Memory, loads of 5 to 20 fF                 ss              tt              ff
==========================================  ==============  ==============  ==============
Port 1 read after ``clk1`` falls            4.92-5.13 ns    3.38-3.51 ns    2.63-2.72 ns
Port 0 read after ``clk0`` falls            5.27-5.32 ns    3.66-3.77 ns    2.91-2.97 ns
Port 1 earliest return after the capture    2.36-2.86 ns    1.54-1.71 ns    1.15-1.23 ns
Port 0 earliest return after the capture    4.18-4.73 ns    2.71-2.88 ns    2.10-2.18 ns
Setup, all inputs                           -0.40..-0.16    -0.25..-0.09    -0.17..-0.04
Hold, all inputs                            +0.20..+0.43    +0.11..+0.27    +0.06..+0.19
``clk1`` high, low phase needed             2.2, 5.3 ns     1.2, 3.8 ns     0.8, 3.0 ns
``clk0`` high, low phase needed             4.0, 5.6 ns     2.6, 3.8 ns     2.2, 3.0 ns
Input and clock pin capacitance             4.72, 1.76 fF   4.78, 1.81 fF   4.86, 1.89 fF
==========================================  ==============  ==============  ==============

- The kit's view gives 0.34 to 0.48 ns for a read, +0.103 ns setup,
  -0.056 ns hold and 6.9 fF on every pin. The word rises in 1.3 to 1.8 ns
  at ss, where that view gives under 0.02 ns.
- The return to zero is the soonest case, a next read of the same word,
  and the views carry it as a rising-edge arc, so hold at the capture is
  timed against it. The reduced netlist gives the shorter return, which is
  the safe side for hold.
- The needed phases carry no margin in the views. The shaped clock's high
  phase at the pins exceeds port 1's need by about 0.7 ns at ss and 0.3 ns
  at ff (table above).
- Sign-off's own simulation of the views (its models check) cannot finish:
  its logic run of the reduced netlist needs 17 to 22 hours a corner. The
  project's check of the views stands in: every arc simulated again at one
  grid point and compared with its table (R32, ``make
  sram-views-recorded``).
- Power counts 6 mW for each memory in the IR-drop analysis, as the
  specification gives it.

Changes since release 1.2
-------------------------

Release 1.3 gives the road memories their own port clocks, since the
memory does not read at 9.259 ns at ss with an even duty cycle (run R30),
and times them on the characterized views. For the chip:

- Latency is 31 cycles (limit 32), first track beat in cycle 31. A frame
  uses ``SECTOR_MASK`` as held in cycle 26. ``PAGE`` and ``SL_MASK`` are
  sampled in the same cycles as before. The frame period stays 16 cycles.
- A register write is performed within 10 ``clk`` cycles of the edge that
  takes the request (8 before), and a read's data are ready 4 to 5 cycles
  after the access starts. ``cfg_ack`` still rises within 12 ``cfg_clk``
  cycles.
- Each memory has its own port clocks and a capture register bank beside
  it (section Memory clocks). The partition and its budgets are those of
  release 1.2.
- The box is 2,692.84 x 2,970.24 um (7.998 mm2, L 5.999 mm2), 4.60 um
  narrower and 5.44 um taller than release 1.2's, and the notch's corner
  stands at (1,346.42, 1,485.12), so that the southeast bank's top channel
  holds its capture registers (run R34). Every pin has moved by up to
  4.1 um (table under Pins): the track pins keep their places relative
  to the notch's corner, and the segment and south groups stay centred on
  the hub band and on the gap east of the southeast pair. The power
  hookup keeps its strap ends, pitch and offsets, with the east edge at
  x = 2,692.84.
- The clock reaches the top's port registers about 0.3 ns earlier at ss
  than in release 1.2 (``seg_*`` 4.82 ns against 5.16, ``trk_*`` 4.98 ns
  against 5.27, table under Clocks), and the port delays count from the
  port registers as before.
- The hand-off carries the memory's ss, tt and ff views.

Open items
----------

Every target of the specification is met in R35 on the characterized
views, and both levels are signed off. Left open:

- Sign-off's check of the memory views ends on its time-out (tool items in
  ``signoff/pending``), and the project's own check stands in (Estimates).
- One mutant of the memory controller's write hold survives sign-off's
  mutation check: the bench drives it into the controller's assertion,
  but sign-off's mutants carry no assertions, and at the pins it stays
  inside the specification (review row IM-13). The mutation bars are met.
- The two levels hold data paths to different slew limits: the top's SDC
  to 0.75 ns, the partition to its cells' Liberty limit of 1.5 ns, which
  its own sign-off checks. Timed flat with the top's constraints, 12,032
  pins inside the partitions (3,008 in each) are over 0.75 ns at ss, worst
  1.33 ns at ``map_data_q[17]`` (R35). Flat timing includes that slew.
- The memory figures rest on a reduced netlist (Estimates).
- The bench's twelve runs take about 60 s on the RTL, over sign-off's
  guide of 40 s.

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

Release 1.3 is signed off on the memory's characterized views. It is
commit ``ba9e9aa``. The release run R35, from a clean checkout of it, gave
SIGNOFF PASS at ``trf_quadrant`` and at ``kedougou_trf`` in ``make signoff``
and in ``signoff run --release``, the memory views' configuration ended
open on its two tool items only, ``make handoff`` checked every hand-off
view, and every check of the project's own passed. The README's table of
targets and the run records under ``runs/`` give its figures. Release 1.2
(commit ``3ab0cbb``, run R29), 1.1 (commit ``d2eea7e``, run R26) and 1.0
(commit ``16b5282``, runs R21 and R22) can still be built from their
commits.
