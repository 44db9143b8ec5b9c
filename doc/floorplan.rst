The top is an L in a box of 2,692.84 x 2,970.24 um (7.998 mm2). The
serializer's notch is the box's northeast quarter, above y = 1,485.12 um and
east of x = 1,346.42 um, so the die's L is 5.999 mm2 (the core's 5.910 mm2).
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
Die        0         0         2,692.84  2,970.24
Core       10.12     10.88     2,682.72  2,959.36
Notch      1,346.42  1,485.12  2,692.84  2,970.24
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
Shared strip                    85.50     port 0 of the middle and top rows, one
                                          memory step less than the northwest
                                          bank's
Top row                         397.50    dout1 up
Top channel                     35.32     top row's words, capture registers and
                                          shapers, west to the gap
Corner's y                      1,485.12  from the core's edge at 10.88
**Width: the box**
Corner's x                      1,346.42  2.0 mm2 over 1,485.12, down to a site
**West half, south to north**
u_quadrant2 and 3               530.40    on the core's bottom edge
Hub band                        416.16    windows of both pairs, 50 um of pin
                                          channel along each pair
u_quadrant0 and 1               530.40
Back channel                    40.56     bottom row's words, to the pair's sides
Northwest bank                  1,349.70  bottom row (dout1 down), shared strip
                                          92.40, middle row (dout1 up), word
                                          channel 64.80, top row (dout1 down)
Top strip                       81.26     port 0 of the top row, to the core's edge
**At the northwest pair**
West channel                    87.40     u_quadrant0's words
u_quadrant0, pair channel,      1,078.24  the channel 21.16, with both partitions'
u_quadrant1                               port-1 addresses
East channel                    170.66    u_quadrant1's words, the bank's port 0,
                                          clock, reset and scan, half the track
                                          pins
**Northwest bank**
West column                     116.38    words and port 0 of the west column
Two memories and their gap      1,029.94  gap 70.38: both columns' port-0 side pins
East column                     189.98    the same for the east column
**Southeast arm**
Gap from u_quadrant3            350.52    the register port's corner of the hub and
                                          the south pins, the bank's traffic west
Two memories and their gap      1,019.82  gap 60.26: port-1 side pins
East edge                       96.14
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
u_quadrant0    MX      97.52     957.44    south, road pins at its west end, window east
u_quadrant1    R180    647.22    957.44    south, window at its west end, road pins east
u_quadrant2    MY      139.38    10.88     north, window west, road pins at its east end
u_quadrant3    MY      687.70    10.88     north, window west, road pins at its east end
=============  ======  ========  ========  ==============================================

- The northwest pair stands 42 um west of the quarter's middle, because
  its east channel also carries the bank's port 0, clock, reset and scan
  and half the track pins. The channel inside it is 21.16 um, since both
  partitions' port-1 address pins stand at their inner ends and the
  addresses come up there (run R34). The southeast pair is centred, with a
  channel of 19.78 um.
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
u_road_ram_q0_l0  R180    northwest bank, bottom west  126.50    1,528.40
u_road_ram_q0_l1  MY      northwest bank, middle west  126.50    2,018.30
u_road_ram_q0_l2  R180    northwest bank, top west     126.50    2,480.60
u_road_ram_q1_l0  MX      northwest bank, bottom east  676.66    1,528.40
u_road_ram_q1_l1  R0      northwest bank, middle east  676.66    2,018.30
u_road_ram_q1_l2  MX      northwest bank, top east     676.66    2,480.60
u_road_ram_q2_l0  R0      southeast bank, bottom west  1,566.76  93.20
u_road_ram_q2_l1  MX      southeast bank, middle west  1,566.76  569.30
u_road_ram_q2_l2  R0      southeast bank, top west     1,566.76  1,052.30
u_road_ram_q3_l0  MY      southeast bank, bottom east  2,106.80  93.20
u_road_ram_q3_l1  R180    southeast bank, middle east  2,106.80  569.30
u_road_ram_q3_l2  MY      southeast bank, top east     2,106.80  1,052.30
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
  east of the pair and come down it, each through a repeater in a box of
  its memory's under the northwest pair's pin channel (Waypoints, below).
  The east column is mirrored, so both columns show their port-1 side pins
  to each other.
- Every top edge lies 0.8 um above a multiple of 6.9 um, an offset at which
  this kit's memories are known to route, while 2.5 and 3.6 um
  overflowed.
- Memories are at least 60 um apart. Every port-0 edge has at least 80 um
  beyond it to the next macro or the core's edge, as in release 1.0, for
  its controller, which takes the read word beside the memory: 81 to
  82 um at the core's edges, 92.4 um in the northwest bank's shared strip
  and 85.5 um in the southeast bank's, where two controllers stand back to
  back. Rows end 10 um short of the macros, so a strip holds 65 to 72 um
  of rows.

Road words and the second budget version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second budget version stays as it is, so every path that it times must
fit what it leaves the top. Lengths follow the planned path, from the
middle of the dout1 span to the middle of the lane's pins.

================  =====  ==========  ==========  ==========================  ======
Memory            Lane   dout1 (x)   Pins (x)    Route                       Length
================  =====  ==========  ==========  ==========================  ======
u_road_ram_q0_l0  0      271-466     220-277     down the pair's west side   1,080
u_road_ram_q0_l1  1      271-466     161-218     down the pair's west side   1,909
u_road_ram_q0_l2  2      271-466     102-159     down the pair's west side   1,915
u_road_ram_q1_l0  0      817-1012    996-1053    down the pair's east side   1,154
u_road_ram_q1_l1  1      817-1012    1055-1112   down the pair's east side   1,983
u_road_ram_q1_l2  2      817-1012    1114-1171   down the pair's east side   1,988
u_road_ram_q2_l0  0      1708-1902   488-545     along the word channel      1,338
u_road_ram_q2_l1  1      1708-1902   547-604     along the word channel      1,257
u_road_ram_q2_l2  2      1708-1902   606-663     along the top channel,      2,114
                                                 down the gap, then west
u_road_ram_q3_l0  0      2252-2446   1037-1094   along the word channel      1,334
u_road_ram_q3_l1  1      2252-2446   1095-1153   along the word channel      1,253
u_road_ram_q3_l2  2      2252-2446   1154-1211   along the top channel,      2,110
                                                 down the gap, then west
================  =====  ==========  ==========  ==========================  ======

- Each route runs along the middle of its channels, the top row's words
  along the middle of the top channel. The longest word runs 2,114 um.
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
Figures are from run R35, the release run of release 1.3.

==========================  =================================  ================================  ======  =====  ====  ======  ====
Cut                         Line                               Stretch (um)                      Tracks  Model  Use   Routed  Use
==========================  =================================  ================================  ======  =====  ====  ======  ====
Past the northwest pair     y 1,222.64, x 10.12 to 1,346.42    87 channel, 529 partition, 21     566     321    57%   322     57%
                                                               channel, 529 partition, 171
                                                               channel
West of the northwest pair  y 1,222.64, x 10.12 to 97.52       87 channel                        177     96     54%   98      55%
Northwest pair channel      y 1,222.64, x 626.06 to 647.22     21 channel                        43      18     42%   19      44%
East of the northwest pair  y 1,222.64, x 1,175.76 to          171 channel                       346     207    60%   205     59%
                            1,346.42
West of the northwest bank  y 2,217.05, x 10.12 to 126.50      116 channel                       236     141    60%   73      31%
East of the northwest bank  y 2,217.05, x 1,156.44 to          190 channel                       385     141    37%   144     37%
                            1,346.42
Northwest bank gap          y 2,217.05, x 606.28 to 676.66     70 channel                        143     18     13%   74      52%
Over the northwest pair     x 126.50, y 1,487.84 to 1,925.90   41 channel, 398 memory            157     32     20%   53      34%
Southeast pair to the bank  x 1,391.50, y 10.88 to 1,485.12    530 hub, 416 channel, 528 hub     2,347   315    13%   912     39%
Southeast word channel      x 1,666.76, y 93.20 to 966.80      398 memory, 79 channel, 398       307     128    42%   165     54%
                                                               memory
Southeast bank gap          y 768.05, x 2,046.54 to 2,106.80   60 channel                        122     8      7%    56      46%
Southeast top channel       x 1,666.76, y 1,052.30 to          398 memory, 35 channel            145     64     44%   86      59%
                            1,485.12
==========================  =================================  ================================  ======  =====  ====  ======  ====

Level lines (a fixed y) count upright wires, on met2 and met4 (2.027
tracks a um in a channel), and upright lines count level wires, on met1,
met3 and met5 (2.225 a um), or met5 alone over a memory (0.167 a um).

- Every net between the northwest bank and the hub passes the northwest
  pair. The first line counts them all against the tracks of the three
  channels beside and inside the pair, and the three lines after it hold
  each channel to its own share. Both partitions' port-1 addresses come up
  the channel inside the pair, from pins at their inner ends.
- Beside the bank the middle and top rows' words and the top row's port 0
  come down. The bottom row's port 0 leaves by the shared strip and its
  words over the pair's back.
- The southeast word channel's words may also run on met5 over the
  memories on either side, and the top row's over the top row, so those
  lines cross the memories too.
- The southeast bank's traffic leaves westwards across the gap east of the
  pair. That line crosses the hub's rows south of the band and north of
  it, so its routed count includes nets of the register file and the merge
  that never leave them. In the band the gap beyond the line is a channel
  without logic: with the hub's rows there, over 900 of the hub's own nets
  crossed the line and the count reached 62 to 65% (run R34).
- The top row's words of the southeast bank come down between the pair and
  the bank through the waypoint boxes, not down the northwest pair's east
  side, which the router took for 42 of them while the plan counts that
  channel full with the pair's own traffic (run R34).
- The hub band is the hub itself: both pairs' windows open into it and
  its rows hold the logic that they feed. Global routing and detailed
  routing judge it.
- At the ceiling the channels past the northwest pair have 566 tracks for
  about 320 nets, and the routed count of a single channel moved by up to
  5 points from one candidate to the next in run R27 and up to 8 points in
  run R34, mostly with where the placer puts the northwest bank's
  register-port logic. East of the northwest pair stands at 60% in the
  model and 59% routed, the least margin of any cut.

Channels, halos and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rows end 10 um from every macro, and rows shorter than 14 um are removed,
  so no cell sits where it would lack a tap.
- Soft blockages, which take the router's buffers but no logic, cover the
  channels beside and inside the northwest pair, the back channel over it,
  the columns and word channel of the northwest bank and its gap, the
  southeast pair's channel, the southeast bank's word and top channels and
  its gap, the band's east end beyond the southeast bank's traffic line,
  and a 50 um pin channel along each pair's pin edge in the band.
  Without the pin channels the hub's cells stood against the partitions'
  pins, and detailed routing did not converge (run R27, candidate 3).
- The hub has the rest: the band, the gap east of the southeast pair south
  of the band with the register port and the south pins, and north of it
  up to the notch, and the strips with the memory controllers.
- The memory clock regions (the capture registers along dout1, the shaper
  beside clk1, the register read along dout0 and the divider beside clk0)
  and the waypoint boxes are cut out of the soft blockages that they meet.

Waypoints
~~~~~~~~~

Each top-row memory of the southeast bank has a box of 32 repeaters,
51.52 x 21.76 um, 25 um east of the southeast bank's traffic line and
under the northwest pair's pin channel: (1,416.80, 881.28) for
u_road_ram_q2_l2 and (1,416.80, 856.80) for u_road_ram_q3_l2, lower-left
corners. The floorplan puts one ``buf_8`` on every road word of the
memory, between its capture register and the partition pin, in a region of
the box's own, and keeps it from resizing and removal, so that later
repair cannot take the word another way. The boxes hold eight rows of four
repeaters at about 60% of their rows.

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
  the hub), its met5 straps drop 2.8 mV over 1,346 um. South of the notch,
  154 mW (four partitions at 25 mW, six memories and the rest of the hub)
  over straps fed from both ends of 2,693 um drop 5.6 mV. The top's share
  is 21.6 mV for each rail. The partition and hub figures are estimates,
  and sign-off measures the drop on the routed layout.
- Where a met5 strap only grazes the end of a memory's supply bar, no via
  fits. The grid reports those crossings, and every bar keeps its other
  joined crossings.

Checks before placing
~~~~~~~~~~~~~~~~~~~~~

- Words: the longest is 2,114 um, under the 2,125 um that the second
  budget version was measured on (table above).
- Port 0: every controller's strip lies against its memory's port-0 edge,
  81 to 82 um at the core's edges and 85.5 to 92.4 um where two
  controllers share one.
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
- Supply: the estimate above, 2.8 and 5.6 mV against 21.6 mV.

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

Release 1.3 put a capture register beside every dout1 pin, a shaper
beside every clk1 and a divider beside every clk0, and the router's count
then took five cuts over 60% (run R33). Run R34 kept the outline and its
banks, and changed four things: the waypoint boxes, the channel inside
the northwest pair at 21.16 um, the band's east end free of logic, and the
southeast top channel 35.32 um wide, one memory step taken from the
southeast shared strip and 2.72 um from the box's height, which moved the
notch's corner to (1,346.42, 1,485.12).
