The top is an L in a box of 2,697.44 x 2,964.80 um (7.997 mm2). The
serializer's notch is the box's northeast quarter, above y = 1,482.40 um and
east of x = 1,348.72 um, so the die's L is 5.998 mm2 (the core's 5.910 mm2).
The twelve memories take 2.29 mm2 and the four partitions 1.12 mm2, 58% of
the core between them:

==========  ==========  ========  =====================================
Quarter     Partitions  Memories  Hard objects (mm2)
==========  ==========  ========  =====================================
Northwest   0           6         1.144, the northwest bank
Southeast   0           6         1.144, the southeast bank, with the
                                  register port's corner of the hub
Southwest   4           0         1.121, with the hub band between the
                                  pairs
==========  ==========  ========  =====================================

The memories stand in two banks of two columns and three rows, one in
each arm of the L, and both pairs stand in the southwest quarter with
their pin edges facing each other across the hub band. The northwest pair
(u_quadrant0 and u_quadrant1) faces south, under the northwest bank, which
holds its six memories. The southeast pair (u_quadrant2 and u_quadrant3)
stands on the south edge and faces north. Its six memories fill the west
part of the southeast arm, and both its partitions are mirrored, so that
their road pins lie at their east ends, towards the bank. The windows of
all four partitions open into the band, which holds the input stage, the
distribution, the merge and the register file. No corridor carries a
window: the long wires are the road words and the register port, and
they run beside the northwest pair and through the southeast arm.

Every coordinate below is printed by ``scripts/floorplan_bank.py``, which
uses the machinery of ``scripts/floorplan_budget.py`` (release 1.0's plan,
still built with ``TOP_PLAN=floorplan_budget.py``). It reads ``LANES`` and
the bus widths from ``rtl/trf_pkg.sv``, the margins from
``flow/kedougou_trf/floorplan.tcl``, the straps from
``flow/kedougou_trf/pdn.tcl``, and the sizes and pins of the memory and the
partition from their LEF views (528.54 x 530.40 um, 401 signal pins). The
floorplan stage runs the script, places what it prints and stops on any
geometry fault (overlap, grid, spacing, port-0 room, a notch that is not
the box's quarter). The word, corridor and drop budgets fail the script's
own run, and ``make corridors`` holds the router's net counts to the
corridors' share.

Box and notch
~~~~~~~~~~~~~

=========  ========  ========  ========  ========
Item       x0        y0        x1        y1
=========  ========  ========  ========  ========
Die        0         0         2,697.44  2,964.80
Core       10.12     10.88     2,687.32  2,953.92
Notch      1,348.72  1,482.40  2,697.44  2,964.80
=========  ========  ========  ========  ========

The notch's corner is the middle of the box, so each outer quarter is as
wide and as high as the notch. The southeast bank's column sets the
height, and the specification's 8.0 mm2 then sets the width: the corner's
x is the largest site below 2.0 mm2 divided by its y. The west half takes
both pairs, the band and the northwest bank in twice that height, and the
band gets what is left. Each memory's top edge lies on the 6.9 um grid
described under Road memories, which adds a few um to some stretches.

==============================  ========  ===========================================
Stretch                         um        Reason
==============================  ========  ===========================================
**Height: southeast bank**
Bottom strip                    82.32     port 0 of the bottom row, facing south
Bottom row                      397.50    dout1 up
Word channel                    78.60     words of the bottom and middle rows, level
                                          with the southeast pair's pins
Middle row                      397.50    dout1 down
Shared strip                    92.40     port 0 of the middle and top rows
Top row                         397.50    dout1 up
Top channel                     25.70     top row's words, west to the gap
Corner's y                      1,482.40  from the core's edge at 10.88
**Width: the box**
Corner's x                      1,348.72  2.0 mm2 over 1,482.40, down to a site
**West half, south to north**
u_quadrant2 and 3               530.40    on the core's bottom edge
Hub band                        408.00    windows of both pairs, 50 um of pin
                                          channel along each pair
u_quadrant0 and 1               530.40
Back channel                    41.82     bottom row's words, to the pair's sides
Northwest bank                  1,349.70  bottom row (dout1 down), shared strip
                                          92.40, middle row (dout1 up), word
                                          channel 64.80, top row (dout1 down)
Top strip                       82.72     port 0 of the top row, to the core's edge
**At the northwest pair**
West channel                    88.32     u_quadrant0's words and port-1 address
u_quadrant0, pair channel,      1,071.80  the channel 14.72
u_quadrant1
East channel                    178.48    u_quadrant1's words and port-1 address,
                                          the bank's port 0, clock, reset and
                                          scan, half the track pins
**Northwest bank**
West column                     116.38    words and port 0 of the west column
Two memories and their gap      1,029.94  gap 70.38: both columns' port-0 side pins
East column                     192.28    the same for the east column
**Southeast arm**
Gap from u_quadrant3            351.90    the register port's corner of the hub and
                                          the south pins, the bank's traffic west
Two memories and their gap      1,019.82  gap 60.26: port-1 side pins
East edge                       98.44
==============================  ========  ===========================================

Partitions
~~~~~~~~~~

Every partition pin is on the north edge in R0, from west to east the road
words of lane 2 (x 4.7 to 62.0 um), lane 1 (63.6 to 120.9 um) and lane 0
(122.5 to 179.8 um), the clock at 213.2 um and the window of map,
candidate, address, reset and test pins (244.8 to 523.9 um). Mirroring or
turning a partition keeps that order along the edge, reversed in R180 and
MY.

=============  ======  ========  ========  ==============================================
Instance       Orient  x         y         Pin edge and reason
=============  ======  ========  ========  ==============================================
u_quadrant0    MX      98.44     949.28    south, road pins at its west end, window east
u_quadrant1    R180    641.70    949.28    south, window at its west end, road pins east
u_quadrant2    MY      141.22    10.88     north, window west, road pins at its east end
u_quadrant3    MY      688.62    10.88     north, window west, road pins at its east end
=============  ======  ========  ========  ==============================================

- The northwest pair stands 45 um west of the quarter's middle, because
  its east channel also carries the bank's port 0, clock, reset and scan
  and half the track pins. The channel inside it is 14.72 um, since the
  router takes that way too. The southeast pair is centred, with a channel
  of 18.86 um.
- In the southeast pair u_quadrant3's window meets u_quadrant2's road
  pins in the middle. Both windows open into the band, and the map bus of
  the pair reaches both.
- A partition's origin (R0, MX) or far edge (R180, MY) lies on a multiple
  of 0.92 um, so its met2 pins and met4 straps stay on the top's tracks.
- The 255-to-0 wrap is made in the hub, which cuts the map for both pairs.

Road memories
~~~~~~~~~~~~~

The memory (479.78 x 397.5 um in R0) has dout1 on its top edge (met4, x
140.8 to 334.9 um) and port 0 on its bottom edge, with ``addr0[7:1]``,
``csb0`` and ``web0`` on its west edge and ``addr1[3:1]`` and ``csb1`` on its
east edge (met3). The row fixes which way dout1 faces, and the mirror which
side pins a column shows to its neighbour.

================  ======  ===========================  ========  ========
Instance          Orient  Slot                         x         y
================  ======  ===========================  ========  ========
u_road_ram_q0_l0  R180    northwest bank, bottom west  126.50    1,521.50
u_road_ram_q0_l1  MY      northwest bank, middle west  126.50    2,011.40
u_road_ram_q0_l2  R180    northwest bank, top west     126.50    2,473.70
u_road_ram_q1_l0  MX      northwest bank, bottom east  676.66    1,521.50
u_road_ram_q1_l1  R0      northwest bank, middle east  676.66    2,011.40
u_road_ram_q1_l2  MX      northwest bank, top east     676.66    2,473.70
u_road_ram_q2_l0  R0      southeast bank, bottom west  1,569.06  93.20
u_road_ram_q2_l1  MX      southeast bank, middle west  1,569.06  569.30
u_road_ram_q2_l2  R0      southeast bank, top west     1,569.06  1,059.20
u_road_ram_q3_l0  MY      southeast bank, bottom east  2,109.10  93.20
u_road_ram_q3_l1  R180    southeast bank, middle east  2,109.10  569.30
u_road_ram_q3_l2  MY      southeast bank, top east     2,109.10  1,059.20
================  ======  ===========================  ========  ========

- In the northwest bank each partition's memories form the column on its
  side. The bottom and top rows face down: the bottom row's words leave
  over the pair's back, and the top row's meet the middle row's in the
  word channel, from which they turn to the column's outer side. The west
  column is mirrored, so both columns show their port-1 side pins to the
  outer channels, where the addresses come up from the pair's sides, and
  their port-0 side pins to each other across the 70 um gap.
- In the southeast bank u_quadrant2's memories take the west column,
  which is nearer u_quadrant2's road pins in the pair's middle. The bottom
  and middle rows face each other across the word channel, which lies
  level with the pair's pin edge, so their words run straight west into
  the band. The top row's words run west along the top channel to the gap
  east of the pair and come down it. The east column is mirrored, so both
  columns show their port-1 side pins to each other.
- Every top edge lies 0.8 um above a multiple of 6.9 um, an offset at which
  this kit's memories are known to route, while 2.5 and 3.6 um
  overflowed.
- Memories are at least 60 um apart. Every port-0 edge has at least 80 um
  beyond it to the next macro or the core's edge, as in release 1.0, for
  its controller, which takes the read word beside the memory: 82 um at
  the core's edges and 92.4 um in the shared strips, where two
  controllers stand back to back. Rows end 10 um short of the macros, so
  a strip holds about 72 um of rows.

Road words and the second budget version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second budget version stays as it is, so every path that it times must
fit what it leaves the top. Lengths follow the planned path, from the
middle of the dout1 span to the middle of the lane's pins.

================  =====  ==========  ==========  ==========================  ======
Memory            Lane   dout1 (x)   Pins (x)    Route                       Length
================  =====  ==========  ==========  ==========================  ======
u_road_ram_q0_l0  0      271-466     221-278     down the pair's west side   1,082
u_road_ram_q0_l1  1      271-466     162-219     down the pair's west side   1,910
u_road_ram_q0_l2  2      271-466     103-160     down the pair's west side   1,916
u_road_ram_q1_l0  0      817-1012    991-1048    down the pair's east side   1,158
u_road_ram_q1_l1  1      817-1012    1049-1107   down the pair's east side   1,986
u_road_ram_q1_l2  2      817-1012    1108-1165   down the pair's east side   1,992
u_road_ram_q2_l0  0      1710-1904   490-547     along the word channel      1,339
u_road_ram_q2_l1  1      1710-1904   549-606     along the word channel      1,257
u_road_ram_q2_l2  2      1710-1904   608-665     along the top channel,      2,112
                                                 down the gap, then west
u_road_ram_q3_l0  0      2254-2448   1038-1095   along the word channel      1,336
u_road_ram_q3_l1  1      2254-2448   1096-1153   along the word channel      1,254
u_road_ram_q3_l2  2      2254-2448   1155-1212   along the top channel,      2,108
                                                 down the gap, then west
================  =====  ==========  ==========  ==========================  ======

- Each route runs along the middle of its channels, the top row's words
  along the middle of the top channel. The longest word runs 2,112 um.
  The script fails on any word over 2,125 um, the longest word on which
  the second version was measured: in R16 it arrived at 70.7% of the
  period against the version's 80%. The southeast bank stands 220 um
  beyond the notch's line, which keeps the top row's words under that
  length.
- Every map and candidate bus runs from its pin edge into the band. The
  input stage stands in the band's west half, within about 0.6 mm of
  every window, and the merge at its east end, up to 1.1 mm from
  u_quadrant2's window and 0.9 mm from u_quadrant0's. The second budget
  version gives the candidate outputs 76% of the period.
- Flat timing and ``make flat-budgets`` check every group on the routed
  layout.

Corridors
~~~~~~~~~

A corridor is sized so that the nets crossing it take at most 60% of the
tracks left after the router's layer adjustments (0.6, 0.45, 0.2, 0.15 and
0.15 on met1 to met5), the met1 rails and the supply straps. Over a macro
only met5 counts, and only for level wires. In rows of the hub the cells
take met1 and met2. The model takes each group of nets from the partition
abstract, the memory's LEF and ``trf_pkg`` along its planned path. The
register file ORs each memory's read word behind its valid bit and decodes
each memory's requests from the held address, so a bank's port 0 leaves
it as the held request and one read word once that logic stands beside
the bank. The register file itself stands at the band's east end, by the
south pins, so the northwest bank's port 0 passes the pair on its east
side, with the bank's two clock branches, the controllers' reset and a
scan chain in and out. The routed count is the number of nets whose
global-route guides cross the same line, measured by ``make corridors``.
Figures are from run R29.

==========================  =================================  ================================  ======  =====  ====  ======  ====
Cut                         Line                               Stretch (um)                      Tracks  Model  Use   Routed  Use
==========================  =================================  ================================  ======  =====  ====  ======  ====
Past the northwest pair     y 1,214.48, x 10.12 to 1,348.72    88 channel, 529 partition, 15     571     321    56%   324     57%
                                                               channel, 529 partition, 178
                                                               channel
West of the northwest pair  y 1,214.48, x 10.12 to 98.44       88 channel                        179     105    59%   96      54%
Northwest pair channel      y 1,214.48, x 626.98 to 641.70     15 channel                        30      0      0%    15      50%
East of the northwest pair  y 1,214.48, x 1,170.24 to          178 channel                       362     216    60%   213     59%
                            1,348.72
West of the northwest bank  y 2,210.15, x 10.12 to 126.50      116 channel                       236     141    60%   74      31%
East of the northwest bank  y 2,210.15, x 1,156.44 to          192 channel                       390     141    36%   135     35%
                            1,348.72
Northwest bank gap          y 2,210.15, x 606.28 to 676.66     70 channel                        143     18     13%   66      46%
Over the northwest pair     x 126.50, y 1,479.68 to 1,919.00   42 channel, 398 memory            159     32     20%   43      27%
Southeast pair to the bank  x 1,393.11, y 10.88 to 1,482.40    1,472 hub                         1,976   315    16%   1,047   53%
Southeast word channel      x 1,669.06, y 93.20 to 966.80      398 memory, 79 channel, 398       307     128    42%   179     58%
                                                               memory
Southeast bank gap          y 768.05, x 2,048.84 to 2,109.10   60 channel                        122     8      7%    32      26%
Southeast top channel       x 1,669.06, y 1,059.20 to          398 memory, 26 channel            123     64     52%   64      52%
                            1,482.40
==========================  =================================  ================================  ======  =====  ====  ======  ====

Level lines (a fixed y) count upright wires, on met2 and met4 (2.027
tracks a um in a channel), and upright lines count level wires, on met1,
met3 and met5 (2.225 a um), or met5 alone over a memory (0.167 a um).

- Every net between the northwest bank and the hub passes the northwest
  pair. The first line counts them all against the tracks of the three
  channels beside and inside the pair, and the three lines after it hold
  each channel to its own share. The channel inside the pair has no
  planned traffic, but the router takes it for part of the port-1
  addresses and port 0, so it is held to the same share.
- Beside the bank the middle and top rows' words and the top row's port 0
  come down. The bottom row's port 0 leaves by the shared strip and its
  words over the pair's back.
- The southeast word channel's words may also run on met5 over the
  memories on either side, and the top row's over the top row, so those
  lines cross the memories too.
- The southeast bank's traffic leaves westwards across the gap east of the
  pair. That line crosses the hub's rows there, so its routed count
  includes nets of the register file and the merge that never leave them.
- The hub band is the hub itself: both pairs' windows open into it and
  its rows hold the logic that they feed. Global routing and detailed
  routing judge it.
- At the ceiling the channels past the northwest pair have 571 tracks for
  about 320 nets, and the routed count of a single channel moved by up to
  5 points from one candidate to the next (run R27). The pair's place and
  the channel inside it are set so that each channel holds with that
  spread measured.

Channels, halos and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rows end 10 um from every macro, and rows shorter than 14 um are removed,
  so no cell sits where it would lack a tap.
- Soft blockages, which take the router's buffers but no logic, cover the
  channels beside and inside the northwest pair, the back channel over it,
  the columns and word channel of the northwest bank and its gap, the
  southeast pair's channel, the southeast bank's word and top channels and
  its gap, and a 50 um pin channel along each pair's pin edge in the band.
  Without the pin channels the hub's cells stood against the partitions'
  pins, and detailed routing did not converge (run R27, candidate 3).
- The hub has the rest: the band, the gap east of the southeast pair with
  the register port and the south pins, and the strips with the memory
  controllers.

Pins
~~~~

======================  ====================================================  =====  ==================
Group                   Edge                                                  Layer  Spacing
======================  ====================================================  =====  ==================
Segment bus             west, centred on the hub band                         met3   3 tracks (2.04 um)
Track valid, data 31:0  notch's west edge, upwards from 40 um above its       met3   3 tracks (2.04 um)
                        corner
Track data 63:32        notch's south edge, eastwards from 40 um east of its  met2   3 tracks (1.38 um)
                        corner
South group             south, centred between u_quadrant3 and the            met2   6 tracks (2.76 um)
                        southeast bank
======================  ====================================================  =====  ==================

The south group runs from ``scan_in``, ``scan_out``, ``scan_en`` and
``test_mode`` in the west, through ``cfg_rst_n``, ``cfg_clk`` and the register
port, to ``rst_n`` and ``clk`` in the east. The track pins stand just outside
the notch's obstruction, which keeps 1 um off the notch's edges so that the
rail along its south edge stays whole.

Power grid
~~~~~~~~~~

=====  ======  =========  ========================================================
Layer  Width   Pitch      Use
=====  ======  =========  ========================================================
met1   0.48    row        rails
met4   1.6     55.2       upright straps over the top's rows, cut at the macros
met5   10.0    102.0      level straps over the whole L, partitions and memories too
=====  ======  =========  ========================================================

- Macro grids join the met5 straps to the memories' met4 supply bars and to
  the partitions' met4 straps, which are the partitions' supply pins.
- The supply enters where the chip's ring meets the met5 straps at the die's
  west edge and, below the notch, its east edge, so the drop is measured
  from the outer edges of the L only.
- The northwest quarter holds only its bank and is fed from the west alone.
  For a uniform load of 38 mW there (six memories at 6 mW and a tenth of
  the hub), its met5 straps drop 2.8 mV over 1,349 um. South of the notch,
  154 mW (four partitions at 25 mW, six memories and the rest of the hub)
  over straps fed from both ends of 2,697 um drop 5.7 mV. The top's share
  is 21.6 mV for each rail. The partition and hub figures are estimates,
  and sign-off measures the drop on the routed layout.
- Where a met5 strap only grazes the end of a memory's supply bar, no via
  fits. The grid reports those crossings, and every bar keeps its other
  joined crossings.

Checks before placing
~~~~~~~~~~~~~~~~~~~~~

- Words: the longest is 2,112 um, under the 2,125 um that the second
  budget version was measured on (table above).
- Port 0: every controller's strip lies against its memory's port-0 edge,
  82 um at the core's edges and 92.4 um where two controllers share one.
- Map: the segment bus enters the band's west end. The input stage and the
  distribution stand in the band, and the 255-to-0 wrap is made there.
- Tracks: the merge stands at the band's east end. The south half of the
  track pins is reached through the gap east of the southeast pair, the
  west half up the northwest pair's east channel, both about 0.8 mm.
- Clock: the clock pin is in the south group, in the gap east of the
  southeast pair, 0.5 to 0.9 mm from the band and up to 4.3 mm from the
  far corner of the northwest bank. The tree balances each memory to its
  partition's registers as before, and the port-clocks check holds the
  arrival at the boundary registers.
- Supply: the estimate above, 2.8 and 5.7 mV against 21.6 mV.

How the outline came about
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (runs R19 to R22) put each pair at the far end of an arm, with
its memories in rows between the pair and the hub in the southwest
quarter, and each pair's windows running to the hub in a corridor of its
own. That outline was 3,374.56 x 3,013.76 um, 10.17 mm2 (L 7.63 mm2), and
release 1.1 kept it. Its corridors set the box: the northwest pair's 651
nets needed 540 um between two columns of memories, and the southeast
stack (pair, 366 um pin channel, memory row, 202 um band) needed 1,496 um
of height.

The specification's limits then held the box to 8.0 mm2. We worked four
arrangements on paper and built the most promising, both pairs facing a
central hub with memories around them, in five candidates (run R24). At
the ceiling its hub band overflowed (up to 536% of a gcell's tracks),
because both pairs' windows, the memories' port 0 and the far memories'
words all crossed the hub where its own rows stood. The one that routed
was 9.07 mm2, with four corridor cuts at 65 to 158% and setup missed by
0.53 ns; in its flat timing the road words reached 82.9% of the period
against the second version's 80%, and the port clocks missed by 0.53 ns at
the slow corner.

The banks arrangement turns this round. The windows go nowhere, since
they open into the hub band, and what travels is the words, the register
port and the addresses, which are fewer and can run beside the pair and
through the arm. Its twelve candidates (run R27) show what set this
outline:

- Without cell-free pin channels along the pairs' pin edges in the band,
  the hub's cells stood against the partitions' pins and detailed routing
  stalled at 1,400 to 3,200 violations. With 50 um channels it converged
  in four passes.
- The southeast bank must stand clear of u_quadrant3: on the notch's line
  its traffic and the band's met at u_quadrant3's corner and global
  routing overflowed. Its distance from the pair is bounded the other way
  by the top row's words, which must stay under 2,125 um.
- At the ceiling the three channels past the northwest pair carry about
  320 nets on 571 tracks. The shared strips at 90 um, not 100, lowered the
  notch's line by 13.6 um and gave these channels the 12.4 um without
  which one of them stayed over 60%.
