The top is an L in a box of 3,374.56 x 3,013.76 um. The serializer's notch
is the box's northeast quarter, above y = 1,506.88 um and east of
x = 1,687.28 um, so the die's L is 7.63 mm2 (the core's 7.53 mm2). The
twelve memories take 2.29 mm2, twice the four partitions' 1.12 mm2, and each
quarter of the L gets a share of the hard objects:

==========  ==========  ========  =====================================
Quarter     Partitions  Memories  Hard objects (mm2)
==========  ==========  ========  =====================================
Northwest   2           4         1.324
Southeast   2           4         1.324
Southwest   0           4         0.763, with the hub logic (0.29 mm2
                                  of cells after global routing)
==========  ==========  ========  =====================================

Every memory stands where its partition's pins for that lane are. In the
northwest quarter the pair sits on the core's top edge, its pins facing
south, over two rows of memories: u_quadrant0's lane-0 and lane-1 memories
at the west, u_quadrant1's at the east, and the pair's corridor between
them. The lane-2 memory of each stands under its column in the southwest
quarter. In the southeast quarter the pair sits on the core's bottom edge,
its pins facing north, under a row of three memories, with its fourth
memory beside u_quadrant3. The southwest quarter holds the two other
memories of u_quadrant2, whose outer end is at the quarter's east edge,
and the hub.

Every coordinate below is printed by ``scripts/floorplan_budget.py``. It
reads ``LANES`` and the bus widths from ``rtl/trf_pkg.sv``, the margins
from ``flow/kedougou_trf/floorplan.tcl``, the straps from
``flow/kedougou_trf/pdn.tcl``, and the sizes and pins of the memory and the
partition from their LEF views (528.54 x 530.40 um, 401 signal pins). The
floorplan stage runs the script, places what it prints and stops on any
geometry fault (overlap, grid, spacing, quarter, a notch that is not the
box's quarter). The wire, word and drop budgets further down fail the
script's own run, and ``make corridors`` holds the router's net counts to
the corridors' share. A new partition abstract moves every figure, so the
script is rerun after each one.

Box and notch
~~~~~~~~~~~~~

=========  ========  ========  ========  ========
Item       x0        y0        x1        y1
=========  ========  ========  ========  ========
Die        0         0         3,374.56  3,013.76
Core       10.12     10.88     3,364.44  3,002.88
Notch      1,687.28  1,506.88  3,374.56  3,013.76
=========  ========  ========  ========  ========

The notch's corner is the middle of the box, so each outer quarter is as
wide and as high as the notch, and the corner is set by whichever outer
quarter needs more. Widths are summed west to east and heights south to
north, each stretch rounded to whole sites or rows, a partition's origin to
0.92 um and each memory's top edge to the 6.9 um grid described under Road
memories.

==============================  ========  ===========================================
Stretch                         um        Reason
==============================  ========  ===========================================
**Southeast, x = 1,687.28 on**
Gap to u_quadrant2              10.12     the corner's line, on the 0.92 um grid
u_quadrant2, channel,           1,076.40  the pair
u_quadrant3
Beside gap                      100.28    port 0 of the beside memory, up to the
                                          pin channel (53% routed)
Beside memory ``q3_l1``         479.78
East edge                       10.58     to the core's edge
**Northwest, needs 1,669.76**
West column                     80.04     words of u_quadrant0's lower memories
u_quadrant0's memories          479.78
Corridor                        540.04    the pair's window nets, 651 modelled at 59%
u_quadrant1's memories          479.78
East column                     80 of     words of u_quadrant1's lower memories and
                                97.52     half the track pins
**Northwest, y = 1,506.88 on**
Lower row                       0.82 +    bottom edge on the notch's line
                                397.50
Band                            85.50     port 0 of the upper row
Upper row                       397.50
Pin channel                     84.28     lane-0 words straight up, other words along
u_quadrant0 and 1               530.40    on the core's top edge
Margin                          10.88
**Southeast, up to 1,506.88**
u_quadrant2 and 3               530.40    on the core's bottom edge
Pin channel                     366.12    the pair's corridor to the hub, at least
                                          360 (627 nets at 51% in the model)
Memory row                      397.50
Port-0 band                     201.98    controllers of the row and its port 0 on
                                          the way west, under the notch
==============================  ========  ===========================================

The southeast quarter sets the width (1,687.28 against the 1,669.76 that
the northwest needs), and both outer quarters need the same height
(1,496.00 in the northwest, 1,487.9 in the southeast with its 360 um
channel and 200 um band, which rounding to the memory grid and the rows
brings to 1,496), so the northwest east column and the southeast pin
channel take the difference.

Smallest box
~~~~~~~~~~~~

The specification's limits now hold the box to 8.0 mm2. With the notch the
box's northeast quarter, the corner (x, y) must satisfy x * y <= 2.0 mm2, so
a square corner lies at 1,414.2 um and each quarter has about
1,404 x 1,403 um inside the core's margins. An L of 6.0 mm2 would hold the
3.70 mm2 of memories, partitions and top cells at 62%. We worked four
arrangements on paper from the parts below, and took the most promising one
through placement and global routing in five candidates (run R24). None
holds every part inside 8.0 mm2 under the plan's rules. Release 1.1
therefore keeps the outline above, and the goal stays listed as missed.
This is the result of the arrangements that were tried, not a proof that
no other arrangement fits.

The parts and the rules that size the stacks:

========================  ================================================
Item                      Figure
========================  ================================================
Memory                    479.78 x 397.50 um. dout1 on one 479.78 um edge,
                          port 0 on the other, address pins on both short
                          edges
Partition pair            1,076.40 x 530.40 um with its 19.32 um channel.
                          Every pin is on the 528.54 um edge that faces
                          north in R0, the road words at the outer end
Gap between memories      60 um in every direction, at which this kit's
                          memories were seen to route
Port-0 strip              80 um of rows. Candidate 3 had 44 um: the port-0
                          pins and the controller between two stacked
                          memories did not fit, the controllers moved away
                          and their read data missed by 0.69 ns
Word channel              24 um of level tracks for each memory whose 32
                          dout1 nets run along it
Window nets of a pair     458 (440 window, 18 port-1 address): 377 um of
                          upright or 343 um of level channel at 60%
Port-0 traffic            a 41-net write bus and 36 nets for each memory,
                          to the register file in the hub
Road word                 at most 2,125 um
Edge windows              326 um of the west edge for the segment bus and
                          312 um of the south edge for the south group,
                          both free of macros
Hub rows                  about 0.6 mm2 for 0.26 to 0.29 mm2 of cells at
                          the densities that routed (0.40 and 0.50)
========================  ================================================

A column of three memories with its strips, word channels and gaps is
80 + 397.5 + 60 + 397.5 + 80 + 397.5 + 24 = 1,436.5 um high, more than a
quarter at the ceiling. A block of two by two is 48 + 397.5 + 80 + 397.5 +
48 = 971 um high and 1,019.6 um wide.

==  ===========================================  ===========  ==============================================
ID  Arrangement                                  Box          What breaks at 8.0 mm2
==  ===========================================  ===========  ==============================================
A   Release 1.0 (this floorplan): northwest      10.17 mm2,   The northwest columns need 1,669.76 um of width
    pair over two memory rows with the corridor  routed       (the corridor takes 651 nets in 540 um). At
    between them, southeast pair under a row of  (R21, R25)   that width the ceiling leaves a corner height
    three memories                                            of 1,197.8 um, while the southeast stack (pair,
                                                              366.12 um pin channel, memory row, 201.98 um
                                                              band) is 1,496 um, or 1,487.9 um with the
                                                              narrowest channel and band that routed
B   Both pairs facing a central hub: the         2,819.80 x   Placed and routed in R24. At the ceiling the
    northwest pair facing south over the hub     2,828.80 um  band between the pairs overflowed (up to 536%
    with a two by two block above it and its     (7.98 mm2)   of a gcell's tracks). With a band that routed,
    lane-0 memories under its ends, the                       the box is 9.07 mm2, and four corridor cuts
    southeast pair facing north under it, a                   still take 65 to 158% of their tracks
    block of two by three memories in the
    southeast quarter
C   Memory columns beside the southeast pair:    2,746 x      Over the ceiling even with 40 um strips and no
    three columns of three on the south edge     2,928 um     margin. Macros cover the south edge but for
    around it, the northwest pair with three     (8.04 mm2)   210 um of gaps, short of the 312 um that the
    memories above it                                         south group needs. Words from the far column
                                                              reach 2,290 to 2,340 um, and must pass the next
                                                              column through a 60 um gap (96 nets need 79 um)
D   Both pairs facing a hub band in the west     2,775 x      At 8.0 mm2 the hub band falls to 223 um while
    half, two memories under the southeast       about        it carries about 720 nets level (both pairs'
    pair, a two by two block over the            3,200 um     candidates to the merge, the map to both ends
    northwest pair, a two by three block in the  (8.9 mm2)    of the southeast pair, the northwest port 0).
    southeast quarter with the register file                  In plain channel these need about 540 um, which
    beside it                                                 makes the box about 8.9 mm2
==  ===========================================  ===========  ==============================================

A pair whose six memories all stand on one side, as a block of two by
three beside it, keeps its words under 2,125 um (1,967 um at most), but the
pair and the block together are 2,156 x 1,417 um, no smaller than a column
on each side. We found no arrangement that uses it to better effect.

Every arrangement keeps the partitions in pairs. Both partitions of a pair
take the same ``map_data`` net from the RTL, the channel between partitions
may be 40 um at most, and a pair's windows meet in its middle, so that
split partitions would each need a window corridor of their own. Corridor
nets may use met5 over the memories and partitions, but only level wires,
since met5 is the level layer. The model counts 0.167 tracks per um
there, and the level corridors of every arrangement use it.

Before placing arrangement B we checked its plan against the points that
the outline has to serve:

- Words: the longest is 2,058 um (2,016 um in candidates 4 and 5), under
  the 2,125 um that the second budget version was measured on.
- Port 0: each memory's strip faces its controller's rows; the northwest
  block's port 0 reaches the register file through the hub corridor, which
  the corridor count includes.
- Map: the input stage stands at the west edge in the southwest corner,
  next to the southeast pair's window, so the map to that pair runs under
  1 mm and the map to the northwest pair about 1.6 mm up the hub corridor.
  The 255-to-0 wrap is made in the hub, as in release 1.0.
- Tracks: the merge stands in the hub band's east end, next to the notch's
  corner, and the track pins of the notch's west edge join the hub
  corridor's count.
- Clock: the clock pin is on the south edge in the southwest corner,
  under the hub and beside the southeast pair. No candidate reached the
  ECO's end, so the port clocks were not measured.
- Supply: the met5 straps run the die's width, fed from its west edge and
  from its east edge below the notch. The plan's estimate for candidate 4
  is 5.4 mV in the northwest and 4.1 mV south of the notch, against
  21.6 mV.

Candidates of arrangement B
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan script of the candidates (``scripts/floorplan_hub.py``, with the
band doubled in ``scripts/floorplan_hub_band.py``) derives the box from the
same parts and writes the same plan as the release's. ``make`` builds a
candidate with ``TOP_PLAN`` set, in a build folder of its own. Figures are
the flow's own (slow corner for setup) and the router's count on the
candidate's own cuts (run R24).

===  ==============================  ==========  =======  =======  ======================================
No.  Change                          Box (mm2)   Placed   After    Global route
                                                 WNS      tree
===  ==============================  ==========  =======  =======  ======================================
1    at the ceiling, strips 40 um,   7.98        -5.411   +0.039   failed: the hub spread into the
     gaps 44 um, density 0.40                                      column east of the memory block, and
                                                                   2,664 nets had to cross the block on
                                                                   1,232 tracks
2    that column closed, density     7.98        -1.119   +0.288   failed: 11,743 gcell edges short of
     0.50                                                          free tracks, up to 536% in the band
                                                                   between the pairs
3    band doubled to 552 um          8.76        -3.107   +0.297   routed, then overflowed after repair:
                                                                   338 nets crossed a 44 um strip's end
                                                                   on 149 tracks; setup -0.689 ns on
                                                                   port-0 read data
4    strips 80 um, gaps 60 um        9.07        -1.267   +0.801   routed, no DRC after detailed routing;
                                                                   setup -0.559 ns; four cuts over 60%
5    cuts sized from 4's counts,     9.55        -1.958   -1.922   routed; setup -7.517 ns; five cuts
     controllers fenced                                            over 60%; the fences were not kept
===  ==============================  ==========  =======  =======  ======================================

Candidate 4's routed cuts: the hub corridor between the lane-0 memories took
570 nets on 872 tracks (65%), the northwest pin channel's west end 216 on
300 (72%), the gap west of the memory block 85 on 117 (73%), and the
southeast pin channel 281 on 178 (158%), where the pair's window meets the
words of u_quadrant2. Its ECO stopped on a placement check, and its port-0
read data missed because the placer drew the northwest controllers towards
the register file in the hub. Candidate 5 sized those cuts from 4's counts,
which made the box 9.55 mm2, 6% under release 1.0. The placer ignored its
fences (without them every figure is the same), and its timing and five
cuts failed with its new geometry. We kept the release outline.

What sets the box
^^^^^^^^^^^^^^^^^

The same stacks set the box in every arrangement tried:

- Each pair sends 458 window nets to the hub, and the port 0 and track
  pins that stand beyond it join them. In the central hub 570 routed nets
  needed 469 um of corridor between two memories, so that stack is
  2 x 479.78 + 469 = 1,428.6 um, more than the quarter's width.
- Twelve memories with their strips and gaps need three rows in one
  quarter or rows outside the quarters. Three rows are 1,436.5 um, more
  than the quarter's height, and leave no room there for a pair or the
  south edge's pin window.
- The hub's own rows (about 0.6 mm2) lie where both pairs' windows, the
  memories' port 0 and the words of the far memories cross. A band of
  276 um overflowed, and one of 594 um routed.

Partitions
~~~~~~~~~~

Every partition pin is on the north edge in R0, from west to east the road
words of lane 2 (x 4.7 to 62.0 um), lane 1 (63.6 to 120.9 um) and lane 0
(122.5 to 179.8 um), the clock at 213.2 um and the window of map,
candidate, address, reset and test pins (244.8 to 523.9 um). In every
orientation the groups keep their sequence along the edge, reversed in
R180 and MY, so the two windows of a pair meet in its middle, over its
corridor.

=============  ======  ========  ========  =========================================
Instance       Orient  x         y         Pin edge and reason
=============  ======  ========  ========  =========================================
u_quadrant0    MX      301.76    2,472.48  south, window at its east end
u_quadrant1    R180    849.62    2,472.48  south, window at its west end
u_quadrant2    R0      1,697.40  10.88     north, window at its east end
u_quadrant3    MY      2,245.26  10.88     north, window at its west end
=============  ======  ========  ========  =========================================

- The northwest pair is centred on its corridor and the southeast pair on
  the gap between its lane-0 memories. The plain channel between the
  partitions of a pair is 19.32 um in both pairs.
- A partition's origin (R0, MX) or far edge (R180, MY) lies on a multiple of
  0.92 um, so its met2 pins and met4 straps stay on the top's tracks.
- Quadrant order runs along the L: u_quadrant0 at the northwest arm's end,
  u_quadrant3 at the southeast arm's end. The 255-to-0 wrap is made in the
  hub, which cuts the map for both pairs.

Road memories
~~~~~~~~~~~~~

The memory (479.78 x 397.5 um in R0) has dout1 on its top edge (met4, x
140.8 to 334.9 um) and port 0 on its bottom edge, with ``addr0[7:1]``,
``csb0`` and ``web0`` on its west edge and ``addr1[3:1]`` and ``csb1`` on its
east edge (met3). The slot fixes which way dout1 faces, and the mirror is
chosen so that neighbours show each other the side pins of the same port
and the stacked memories show their port-0 side pins to the outer columns.

================  ======  =========================  ========  ========
Instance          Orient  Slot                       x         y
================  ======  =========================  ========  ========
u_road_ram_q0_l0  R0      northwest upper row, west  90.16     1,990.70
u_road_ram_q0_l1  R0      northwest lower row, west  90.16     1,507.70
u_road_ram_q0_l2  R0      southwest top, west        90.16     1,024.70
u_road_ram_q1_l0  MY      northwest upper row, east  1,109.98  1,990.70
u_road_ram_q1_l1  MY      northwest lower row, east  1,109.98  1,507.70
u_road_ram_q1_l2  MY      southwest top, east        1,109.98  1,024.70
u_road_ram_q2_l0  MX      southeast row, west        1,725.92  907.40
u_road_ram_q2_l1  MY      southwest bottom, east     570.40    155.30
u_road_ram_q2_l2  R0      southwest bottom, west     30.36     155.30
u_road_ram_q3_l0  R180    southeast row, middle      2,265.96  907.40
u_road_ram_q3_l1  R0      beside u_quadrant3         2,874.08  148.40
u_road_ram_q3_l2  MX      southeast row, east        2,806.00  907.40
================  ======  =========================  ========  ========

- The four lane-0 memories face their partition's lane-0 pins across the
  pin channel.
- The lower and southwest memories of the northwest pair face up into the
  band of the memory above them. Their words run along the band to the
  outer column, up it and along the pin channel to the partition's outer
  end.
- The southeast row faces the pin channel from above. The memory beside
  u_quadrant3 has its dout1 edge level with the pin edge, so its words run
  along the channel, and its port 0 comes up the beside gap.
- The southwest bottom row faces the hub band. Its words run east along
  the band into the southeast pin channel and to u_quadrant2's outer end,
  which stands 10 um east of the corner's line.
- Every top edge lies 0.8 um above a multiple of 6.9 um, an offset at which
  this kit's memories are known to route, while 2.5 and 3.6 um overflowed.
- Memories are at least 60 um apart and have at least 80 um of space beyond
  their port-0 edge (85 um in the northwest bands, 144 um under the bottom
  row, 202 um under the notch), for the controller, which takes the read
  word beside the memory.

Road words and the second budget version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second budget version stays as it is, so every path that it times must
fit what it leaves the top. Lengths follow the planned path, from the
middle of the dout1 span to the middle of the lane's pins.

================  =====  ==========  ==========  ===================  ======
Memory            Lane   dout1 (x)   Pins (x)    Route                Length
================  =====  ==========  ==========  ===================  ======
u_road_ram_q0_l0  0      231-425     424-481     straight             209
u_road_ram_q0_l1  1      231-425     365-423     up the outer column  1,189
u_road_ram_q0_l2  2      231-425     307-364     up the outer column  1,613
u_road_ram_q1_l0  0      1255-1449   1199-1256   straight             209
u_road_ram_q1_l1  1      1255-1449   1257-1314   up the outer column  1,206
u_road_ram_q1_l2  2      1255-1449   1316-1373   up the outer column  1,631
u_road_ram_q2_l0  0      1867-2061   1820-1877   straight             481
u_road_ram_q2_l1  1      715-909     1761-1818   along the channel    989
u_road_ram_q2_l2  2      171-365     1702-1759   along the channel    1,474
u_road_ram_q3_l0  0      2411-2605   2594-2651   straight             481
u_road_ram_q3_l1  1      3015-3209   2653-2710   along the channel    435
u_road_ram_q3_l2  2      2947-3141   2712-2769   along the channel    670
================  =====  ==========  ==========  ===================  ======

- The longest word runs 1,631 um. The script fails on any word over
  2,125 um, the longest word on which the second version was measured: in
  R16 it arrived at 70.7% of the period against the version's 80%.
- The map buses and candidate buses of the northwest pair now run about
  1 mm further, down the corridor into the hub (the pins stand 1,530 um
  above the hub band instead of about 560 um above the corridor's foot). In R16 the map group arrived at
  44.3% against 58% (1.27 ns to spare) and the top's side of the candidate
  group had 0.90 ns of flat slack. A repeated wire on met3 and met4 costs
  about 0.4 ns a millimetre at ss, so both keep about half their margin.
  The southeast pair comes about 0.5 mm nearer the hub.
- Flat timing and ``make flat-budgets`` check every group on the routed
  layout. In R19 the worst results context is ``u_quadrant1`` at 68.2%,
  the worst map context 45.7%, and the longest word arrives at 73.3% of
  the period, all inside the second version.

Corridors
~~~~~~~~~

A corridor is sized so that the nets crossing it take at most 60% of the
tracks left after the router's layer adjustments (0.6, 0.45, 0.2, 0.15 and
0.15 on met1 to met5), the met1 rails and the supply straps. Over a macro
only met5 counts, and only for level wires. In rows of the hub the cells
take met1 and met2. The model takes each group of nets from the partition
abstract, the memory's LEF and ``trf_pkg`` along its planned path. A
register-port access is counted as a 41-net write bus, and a 32-bit read
word and four request and status nets for each memory, since each
controller registers its own word and the register file in the hub ORs
them. The routed count is the number of
nets whose global-route guides cross the same line, measured by
``make corridors`` on the flow's global routing. Figures are from run R19.

================================================  ======  =====  ====  ======  ====
Cut                                               Tracks  Model  Use   Routed  Use
================================================  ======  =====  ====  ======  ====
Northwest corridor, upper row                     1,095   458    42%   528     48%
Northwest corridor, lower row                     1,095   571    52%   554     51%
Northwest corridor, southwest top row             1,095   651    59%   534     49%
Northwest west column                             162     73     45%   27      17%
Northwest east column                             198     106    54%   33      17%
Northwest pin channel, under u_quadrant0          276     64     23%   39      14%
Northwest pin channel, under u_quadrant1          276     64     23%   44      16%
Northwest arm, lower row                          1,455   704    48%   684     47%
Southeast pin channel, over u_quadrant2           1,241   627    51%   674     54%
Southeast pair into the hub                       2,800   739    26%   978     35%
Southeast port-0 band, between lane-0 memories    271     113    42%   139     51%
Beside gap                                        203     86     42%   91      45%
Southeast memory gap, west                        122     8      7%    32      26%
Southeast memory gap, east                        122     18     15%   32      26%
Southwest bottom gap                              122     8      7%    46      38%
Bottom port-0 band, into the hub                  194     113    58%   68      35%
================================================  ======  =====  ====  ======  ====

=======  =======  ================  =========
Wires    Over     Layers            Tracks/um
=======  =======  ================  =========
Upright  channel  met2, met4        2.027
Upright  hub      met4              0.832
Level    channel  met1, met3, met5  2.225
Level    hub      met3, met5        1.343
Level    macro    met5              0.167
=======  =======  ================  =========

- The northwest pair's window nets, its port-1 addresses and the port 0
  of its upper row run down the corridor. Below the lower row the corridor
  runs on between the two southwest top memories into the hub band.
- The southeast pair's window nets run west along its pin channel into
  the hub, under the words of u_quadrant2's southwest memories on their
  way east. The row's port 0 and the track pins of the notch's south edge
  run west in the band under the notch.
- The outer columns carry fewer nets than the model gives them, because
  the router takes part of the lower memories' words over the corridor.
- The band under the notch and the band under the bottom row hold the
  controllers of their memories with the hub's own cells around them, so
  their routed counts include nets that never leave the band.
- A line at the notch's line itself crosses the port-0 pins of the lower
  row, whose guides start in the gcells on it: 896 nets in R19, of which
  166 end at a lower-row memory. The cut through the middle of the lower
  row measures the traffic without them.

Channels, halos and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rows end 10 um from every macro, and rows shorter than 14 um are removed,
  so no cell sits where it would lack a tap.
- The corridor, the outer columns, the pin channels, the pair channels, the
  pockets beside the northwest partitions, the beside gap, the memory gaps
  and the columns at the ends of the memory rows carry soft blockages,
  which take the router's buffers but no logic.
- The hub has the rest: the band between the southwest rows with the input
  stage at its west end, the rows between the bottom row and u_quadrant2
  with the register port, and the port-0 bands with the memory
  controllers.

Pins
~~~~

======================  ====================================================  =====  ==================
Group                   Edge                                                  Layer  Spacing
======================  ====================================================  =====  ==================
Segment bus             west, centred on the hub band between the bottom      met3   3 tracks (2.04 um)
                        row and the top row's port-0 band
Track valid, data 31:0  notch's west edge, upwards from 40 um above its       met3   3 tracks (2.04 um)
                        corner
Track data 63:32        notch's south edge, eastwards from 40 um east of its  met2   3 tracks (1.38 um)
                        corner
South group             south, centred between the bottom row and             met2   6 tracks (2.76 um)
                        u_quadrant2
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
- The northwest quarter is fed from the west alone. For a uniform load of
  76 mW there (two partitions at 25 mW, four memories at 6 mW and a tenth
  of the hub), its met5 straps drop 6.9 mV over 1,687 um. South of the
  notch, 116 mW over straps fed from both ends of 3,375 um drop 5.2 mV.
  The top's share is 21.6 mV for each rail. With the partitions' load
  where they stand instead of spread evenly, the northwest straps drop
  about 12.5 mV and the southeast ones 9.7 mV, still inside the share.
  The partition and hub figures are estimates, and sign-off measures the
  drop on the routed layout.
- Where a met5 strap only grazes the end of a memory's supply bar, no via
  fits. The grid reports those crossings, and every bar keeps its other
  joined crossings.

Trial layouts
~~~~~~~~~~~~~

Each candidate was taken through placement, clock tree and global routing
on the synthesized netlist (15,597 cells) and the partition's abstract,
then routed, and the last through the ECO and every project check (run
R19). Figures are the flow's own (slow corner for setup, fast for
hold), and the gcell count is the router's count of edges over the
adjusted capacity, all of which had free tracks.

===  ===============================  =========  ==========  ===========  ==============  ==========
Run  Change                           Placed     Routed      Gcell edges  Corridor cuts   After ECO
                                      WNS        WNS / hold  over         over 60%
===  ===============================  =========  ==========  ===========  ==============  ==========
R17  previous floorplan, notch        -1.149     +0.448 /    13,136       2 (79%, 61%)    +0.430 /
     15.5% of the box                            +0.112                                   +0.103
A    notch the box's quarter,         -0.720     +0.362 /    10,844       3 (60%, 63%,    +0.048 /
     corridor 470, beside gap 80                 -0.053                   65%)            +0.103
B    corridor 500, beside gap 100     -0.262     +0.098 /    10,200       none            +0.160 /
                                                 +0.107                                   +0.098
C    review: read word per memory,    -0.350     +0.368 /    11,939       none            +0.192 /
     corridor 540, bands 200 and 140             +0.100                                   +0.108
===  ===============================  =========  ==========  ===========  ==============  ==========

- In candidate A the corridor at the southwest top row took 574 nets
  (60.2%) and the beside gap 105 (65%). The third cut, across the whole
  northwest arm just above the notch's line, counted the port-0 pins of
  the lower row, whose guides start in the gcells on that line. The cut
  now runs through the middle of the lower row, where only the corridor
  and the columns are crossed.
- Candidate B widened the corridor by 30 um and the beside gap by 20 um.
  The gap sets the box's width, which grew by 40.48 um. Its ECO aimed setup
  at 10 ps and ended at +0.021 ns, on memory read data behind a hold delay
  that the later clock delay had made needless, so the ECO now aims at
  150 ps (+0.160 ns).
- Candidate C takes the review's findings (see the design review): a read
  word for each memory in the model, the corridor at 540 um, the bands
  under the notch and under the bottom row at 200 and 140 um. The band
  under the notch took 122 and then 130 nets at 140 and 160 um (62%,
  60.2%), with the hub's own cells spreading into it, and 139 (51%) at
  200 um. Its ECO aims clk1 of each memory at its partition, since the
  word may change no earlier than the partition's registers are clocked,
  and sizes a delay cell for each band of gaps on a clock leaf (run R19).

Against the earlier floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to R17 the notch was 1,188.18 x 1,022.72 um, 15.5% of a box of
3,248.52 x 2,409.92 um. It took less than the quarter that the
specification gives the serializer, because the northwest arm held both
lane-0 memories in one row with a memory at each side of it, which made
the arm 2,060 um wide. With the notch a quarter, each outer quarter is as
wide and as high as the notch, so we weighed these arrangements before
placing one:

- The old northwest arm as the quarter (2,060 x 1,100 um): the southeast
  pair then needs a pin channel of about 380 um to take its window nets
  west, so the south half is 1,400 um high and the box 4,120 x 2,800 um,
  an L of 8.6 mm2.
- Both pairs stacked over each other with the hub between them: the outer
  ends of u_quadrant0 and u_quadrant2 then face the die's west edge, where
  no memory fits, and their lane-1 and lane-2 words run 2.3 to 3.5 mm,
  over the 2,125 um that the second budget version was measured on.
- The arrangement above: both outer quarters hold a pair and four
  memories, which is 1.324 of 2.542 mm2 each, and every word is shorter
  than before. Its L of 7.63 mm2 is 15% larger than the earlier one of
  6.61 mm2, the cost of a notch that is 25% of the box instead of 15.5%.
