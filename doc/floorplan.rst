The top is an L in a box of 3,248.52 x 2,409.92 um. The serializer's notch
takes the northeast part of the box, above y = 1,387.20 um and east of
x = 2,060.34 um, so the die's L is 6.61 mm2 (the core's 6.52 mm2). The
twelve memories take about as much area as the four partitions, and each
of the three quarters of the L gets about a third of the hard objects:

==========  ==========  ========  =====================================
Quarter     Partitions  Memories  Hard objects (mm2)
==========  ==========  ========  =====================================
Northwest   2           4         1.324
Southeast   2           2         0.942
Southwest   0           6         1.144, with the hub logic (0.29 mm2
                                  of cells after global routing)
==========  ==========  ========  =====================================

Each outer quarter holds its partition pair with the lane-0 memories
against the pair's pin edge. The northwest arm also holds u_quadrant0's
lane-1 and lane-2 memories at its west end, where that partition's road
pins are. The southwest quarter holds the other six memories in two rows
at its west end and the hub at its east end, between the foot of the
northwest corridor and the southeast pair's channel.

Every coordinate below is printed by ``scripts/floorplan_budget.py``. It
reads ``LANES`` and the bus widths from ``rtl/trf_pkg.sv``, the margins
from ``flow/kedougou_trf/floorplan.tcl``, the straps from
``flow/kedougou_trf/pdn.tcl``, and the sizes and pins of the memory and the
partition from their LEF views (528.54 x 530.40 um, 401 signal pins). The
floorplan stage runs the script, places what it prints and stops on any
geometry fault (overlap, grid, spacing, quarter). The wire and drop budgets
further down fail the script's own run. A new partition abstract moves
every figure, so the script is rerun after each one.

Box and notch
~~~~~~~~~~~~~

=========  ========  ========  ========  ========
Item       x0        y0        x1        y1
=========  ========  ========  ========  ========
Die        0         0         3,248.52  2,409.92
Core       10.12     10.88     3,238.40  2,399.04
Notch      2,060.34  1,387.20  3,248.52  2,409.92
=========  ========  ========  ========  ========

Widths are summed west to east and heights south to north, each stretch
rounded to whole sites or rows, a partition's origin to 0.92 um and each
memory's top edge to the 6.9 um grid described under Road memories.

==============================  ======  =================================================
Stretch                         um      Reason
==============================  ======  =================================================
**Notch x = 2,060.34**
West column                     20      port-1 side pins of the outer memory
Outer memory ``q0_l2``          479.78
Gap                             100     port 0 of the memory beside u_quadrant0
Lane-0 memory ``q0_l0``         479.78
Northwest corridor              470     522 nets at 55% (see Corridors)
Lane-0 memory ``q1_l0``         479.78
East column                     20      port-0 side pins
**Die x = 3,248.52**
West column                     20
Bottom row and its gaps         1,600   three memories, gaps of 60 and 100 um
Top-east memory ``q3_l2``       479.78  starts where the bottom row ends
Corner column                   80      track pins into the hub
Southeast pair                  1,048   from its lane-0 memory's west edge, which
                                        stands 28.52 um east of u_quadrant2's, to
                                        u_quadrant3 on the core's east edge
**Notch y = 1,387.20**
Southeast partitions            530.40  on the core's bottom edge
Southeast pin channel           366.12  the pair's shared corridor, 587 nets at 54%
Southeast memory row            397.50
Port-0 band                     82.30   controllers of the memories that face it
**Die y = 2,409.92**
Northwest memory row            397.50  bottom edge 3.2 um above the notch's line
Northwest pin channel           80.74   window pins jog into the corridor
Northwest partitions            530.40  on the core's top edge
==============================  ======  =================================================

The bottom row of the southwest quarter stands on an 80 um port-0 band at
the core's bottom edge, so its top edge is 50 um below the southeast pin
edge and the channel between the southwest rows is 416.70 um high. The
partitions' row of the northwest arm, with the memory beside u_quadrant0,
is 1,595 um wide and fits inside the memory row under it.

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
u_quadrant0    MX      787.52    1,868.64  south, window at its east end
u_quadrant1    R180    1,334.46  1,868.64  south, window at its west end
u_quadrant2    R0      2,162.00  10.88     north, window at its east end
u_quadrant3    MY      2,709.86  10.88     north, window at its west end
=============  ======  ========  ========  =========================================

- The northwest pair is centred on its corridor and the southeast pair on
  the gap between its lane-0 memories. The plain channel between the
  partitions of a pair is 18.40 um (northwest) and 19.32 um (southeast).
- A partition's origin (R0, MX) or far edge (R180, MY) lies on a multiple of
  0.92 um, so its met2 pins and met4 straps stay on the top's tracks.
- The northwest partitions sit on the core's top edge, the southeast ones on
  its bottom edge, and u_quadrant3 on its east edge.

Road memories
~~~~~~~~~~~~~

The memory (479.78 x 397.5 um in R0) has dout1 on its top edge (met4, x
140.8 to 334.9 um) and port 0 on its bottom edge, with ``addr0[7:1]``,
``csb0`` and ``web0`` on its west edge and ``addr1[3:1]`` and ``csb1`` on its
east edge (met3). The slot fixes which way dout1 faces, and the mirror is
chosen so that neighbours show each other the side pins of the same port.

================  ======  ========================  ========  ========
Instance          Orient  Slot                      x         y
================  ======  ========================  ========  ========
u_road_ram_q0_l0  R0      northwest row, west       610.42    1,390.40
u_road_ram_q0_l1  MX      beside u_quadrant0        267.72    1,873.40
u_road_ram_q0_l2  MY      northwest row, outer      30.36     1,390.40
u_road_ram_q1_l0  MY      northwest row, east       1,560.32  1,390.40
u_road_ram_q1_l1  MY      southwest top, middle     610.42    907.40
u_road_ram_q1_l2  R0      southwest top, west       30.36     907.40
u_road_ram_q2_l0  MX      southeast row, west       2,190.52  907.40
u_road_ram_q2_l1  MY      southwest bottom, middle  570.40    93.20
u_road_ram_q2_l2  R0      southwest bottom, west    30.36     93.20
u_road_ram_q3_l0  R180    southeast row, east       2,730.56  907.40
u_road_ram_q3_l1  R0      southwest bottom, east    1,150.46  93.20
u_road_ram_q3_l2  R180    southwest top, east       1,630.24  907.40
================  ======  ========================  ========  ========

- The four lane-0 memories face their partition's lane-0 pins across the
  pin channel. The southeast pair needs no corridor between them, because
  its window nets leave along the pin channel.
- The memory beside u_quadrant0 has its dout1 edge level with the pin edge,
  and the outer memory faces the pin channel from the row under it. Both
  words run east along the channel to the partition's outer end.
- The southwest bottom row faces the channel between the southwest rows
  from below, and ``q3_l2`` faces it from above. Their words run east along
  it into the southeast pin channel.
- The two memories of u_quadrant1 in the southwest face the port-0 band,
  since the northwest row stands over them. Their words run 140 to 920 um
  along the band into the corridor and up it. That path is no longer than
  the straight one, but it adds 64 nets to the corridor, which are
  counted there.
- ``q3_l2`` starts where the bottom row ends, so that one of the two
  southwest rows is open at every point between the corridor's foot and the
  southeast pair. Where the rows hand over, the lane described under
  Corridors takes the crossing.
- Every top edge lies 0.8 um above a multiple of 6.9 um, an offset at which
  this kit's memories are known to route, while 2.5 and 3.6 um overflowed.
- Memories are at least 60 um apart and have at least 80 um of space beyond
  their port-0 edge, of which rows fill all but 10 um (65 to 72 um of rows
  in the southwest and southeast bands), for the controller, which takes
  the read word beside the memory.

Road words
~~~~~~~~~~

Lengths follow the planned path, from the middle of the dout1 span to the
middle of the lane's pins.

================  =====  ==========  ==========  ==================  ======
Memory            Lane   dout1 (x)   Pins (x)    Route               Length
================  =====  ==========  ==========  ==================  ======
u_road_ram_q0_l0  0      751-945     910-967     straight            171
u_road_ram_q0_l1  1      408-603     851-908     along the channel   379
u_road_ram_q0_l2  2      175-369     792-849     along the channel   629
u_road_ram_q1_l0  0      1705-1899   1683-1740   straight            171
u_road_ram_q1_l1  1      755-949     1742-1799   band and corridor   1,482
u_road_ram_q1_l2  2      171-365     1801-1858   band and corridor   2,125
u_road_ram_q2_l0  0      2331-2525   2285-2342   straight            481
u_road_ram_q2_l1  1      715-909     2226-2283   along the channel   1,492
u_road_ram_q2_l2  2      171-365     2167-2224   along the channel   1,978
u_road_ram_q3_l0  0      2875-3070   3059-3116   straight            481
u_road_ram_q3_l1  1      1291-1485   3118-3175   along the channel   1,808
u_road_ram_q3_l2  2      1775-1969   3177-3234   along the channel   1,699
================  =====  ==========  ==========  ==================  ======

The longest word runs 2,125 um, inside the 2.2 mm for which the 85%
``road_def`` budget was set. After global routing the worst ``road_def``
path in functional timing has 0.63 ns of slack.

Corridors
~~~~~~~~~

A corridor is sized so that the nets crossing it take at most 60% of the
tracks left after the router's layer adjustments (0.6, 0.45, 0.2, 0.15 and
0.15 on met1 to met5), the met1 rails and the supply straps. Over a macro
only met5 counts, and only for level wires. In rows of the hub the cells
take met1 and met2. The model takes each group of nets from the partition
abstract, the memory's LEF and ``trf_pkg`` along its planned path. A
register-port access is counted as a 41-net write bus, one 32-bit read word
for any number of memories, since the register file ORs them, and four
request and status nets for each memory. The routed count is the number of
nets whose global-route guides cross the same line, measured by
``scripts/corridor_nets.tcl`` after the flow's global routing.

===========================================  ======  =====  ====  ======  ====
Cut                                          Tracks  Model  Use   Routed  Use
===========================================  ======  =====  ====  ======  ====
Northwest corridor                           953     522    55%   528     55%
Northwest arm into the hub                   1,238   630    51%   624     50%
Northwest pin channel, under u_quadrant0     334     150    45%   114     34%
Northwest pin channel, east of the corridor  334     127    38%   155     46%
Northwest memory gap                         203     95     47%   96      47%
Northwest west column                        41      4      10%   0       0%
Northwest east column                        41      9      22%   0       0%
Southeast pin channel, over u_quadrant2      1,080   587    54%   647     60%
Southeast pair into the hub                  1,898   699    37%   738     39%
Southwest lane, under the notch's corner     1,281   783    61%   1,009   79%
Southwest corner column                      163     74     45%   36      22%
Southwest top gap                            203     8      4%    41      20%
Southwest bottom gap, west                   122     8      7%    45      37%
Southwest bottom gap, east                   203     99     49%   121     60%
Bottom port-0 band, into the hub             177     85     48%   107     61%
===========================================  ======  =====  ====  ======  ====

=======  =======  ================  =========
Wires    Over     Layers            Tracks/um
=======  =======  ================  =========
Upright  channel  met2, met4        2.027
Upright  hub      met4              0.832
Level    channel  met1, met3, met5  2.225
Level    hub      met3, met5        1.343
Level    macro    met5              0.167
=======  =======  ================  =========

- The northwest pair's window nets, its port-1 addresses and the words of
  u_quadrant1's southwest memories run down the corridor into the hub at
  its foot. The corridor's foot has rows, so the hub starts right under it.
- The port 0 of the memory beside u_quadrant0 comes down the 100 um gap west
  of the lane-0 memory. At 60 um the router put 65% of the gap's tracks
  there.
- The southeast pair's window nets run west along its pin channel, under
  the words of four southwest memories on their way east.
- The lane under the notch's corner is a plain channel, 400 um wide, over
  the point where the two southwest rows hand over. Its line runs through
  hub rows on both sides, so the routed count also holds the hub's own nets
  that cross it.
- Two lines stand over 60%: the lane (61% in the model, 79% routed) and the
  bottom row's port-0 band (61% routed). These are the open points of this
  floorplan.

Channels, halos and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Rows end 10 um from every macro, and rows shorter than 14 um are removed,
  so no cell sits where it would lack a tap.
- The corridor, the pin channels, the memory gaps, the columns, the pair
  channels, the pockets beside the northwest partitions, the lane and the
  column at the notch's corner carry soft blockages, which take the router's
  buffers but no logic.
- The hub has the rest: the corridor's foot, the channel between the
  southwest rows with the input stage at its west end, the rows between
  the bottom row and u_quadrant2 with the register port, and the port-0
  bands with the memory controllers.

Pins
~~~~

======================  ====================================================  =====  ==================
Group                   Edge                                                  Layer  Spacing
======================  ====================================================  =====  ==================
Segment bus             west, y 536.2 to 862.6, centred on the channel        met3   3 tracks (2.04 um)
                        between the southwest rows
Track valid, data 31:0  notch's west edge, upwards from 40 um above its       met3   3 tracks (2.04 um)
                        corner
Track data 63:32        notch's south edge, eastwards from 40 um east of its  met2   3 tracks (1.38 um)
                        corner
South group             south, x 1,741.3 to 2,050.5, centred between the      met2   6 tracks (2.76 um)
                        bottom row and u_quadrant2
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
- The northwest arm is fed from the west alone. For a uniform load of 76 mW
  there (two partitions at 25 mW, four memories at 6 mW and a tenth of the
  hub), its met5 straps drop 12.4 mV over 2,060 um. South of the notch,
  116 mW over straps fed from both ends of 3,249 um drop 5.5 mV. The top's
  share is 21.6 mV for each rail. The partition and hub figures are
  estimates until their power is measured.
- Where a met5 strap only grazes the end of a memory's supply bar, no via
  fits. The grid reports those crossings, and every bar keeps its other
  joined crossings.

Trial layout
~~~~~~~~~~~~

The top was placed, given its clock tree and globally routed five times on
the synthesized netlist (15,478 cells before placement) and the partition's
abstract. Figures are the flow's own (slow corner, all paths of the layout
mode), functional timing is the same database read with ``test_mode`` and
``scan_en`` held low, and the gcell count is the router's count of edges
over the adjusted capacity. No gcell edge in any run had more wires than
tracks.

===  ============================================  ===============  ===========  ===============  ===========  ===============
Run  Change                                        Placed WNS/TNS   Functional   Routed WNS/TNS   Functional   Gcell edges over
===  ============================================  ===============  ===========  ===============  ===========  ===============
1    first L, memories of u_quadrant1 in the       -1.69 / -4.5     -1.69        -2.98 / -273     not read     25,758, peak 173%
     northwest arm
2    memories of u_quadrant0 in the arm instead,   -1.29 / -44.9    0.00         -2.10 / -188     -1.27        15,084
     corridor's foot opened to the hub
3    placement density 0.30                        -1.02 / -8.1     not read     -3.17 / -284     not read     16,429
4    top-east memory east of the bottom row,       -0.64 / -2.9     -0.37        -2.86 / -257     -0.11        10,421, peak 170%
     bottom row lowered, density back to 0.40
5    lane under the notch's corner, 100 um gaps    -0.44 / -3.0     -0.34        -2.90 / -263     +0.10        14,321
     under the beside memory and in the bottom
     row, pin channel 80 um
===  ============================================  ===============  ===========  ===============  ===========  ===============

- In run 1 a memory stood under u_quadrant1's lane-0 memory, over the
  bottom row, between the corridor's foot and the hub, so the pair's 600
  nets had only the channel between the southwest rows and the port-0 band.
- In runs 2 and 3 the top-east memory and the bottom row overlapped by
  101 um in x, and the hub gathered at the mouth of the southeast pin
  channel. A lower placement density spread it, but left more gcells over
  capacity, so the density went back to 0.40.
- In run 4 the top-east memory starts where the bottom row ends, and all
  traffic between the corridor's foot and the southeast pair changed rows
  at that point. Global routing reported 170% of the detailed router's
  capacity there. Run 5 adds the lane at that point and keeps every region
  under the router's warning, at the cost of more, milder gcells at the
  corridor's foot.
- The placed worst paths of run 5 are ``scan_en`` to the pins of
  u_quadrant0 and u_quadrant1 (-0.44 ns) and the ranking registers of the
  merge (-0.34 ns in functional timing).
- From the clock tree on, the layout mode's worst path runs from the
  ``scan_en`` port to the scan enables of the register port's ``cfg_clk``
  flops (-2.90 ns in the flow's report) through 0.67 ns of buffers. The
  port's input delay counts from the mean ``clk`` arrival, 6.36 ns after the
  tree, while the crossing's maximum delay ignores clock latency.
  ``scan_en`` is held in every mode of sign-off, so this path is an artefact
  of the layout mode's constraints.
- The clock tree spans 3.48 to 5.80 ns at the registers, with the memories'
  ``clk1`` up to 2.9 ns after u_quadrant1's clock pin. The memory clocks are
  not yet balanced to their partitions.
- After global routing, run 5 has 30,899 cells with 292,593 um2, which fill
  49% of the core rectangle together with the macros. Hold slack is
  +0.10 ns, and 9 nets with 10 pins keep antenna violations after repair.

Against the first sketch
~~~~~~~~~~~~~~~~~~~~~~~~

The first sketch had a box of about 2,700 x 2,900 um for eight memories and
partitions of 640 x 620 um. At three lanes there are twelve memories, and
the partition's abstract is 528.54 x 530.40 um.

- A row of two lane-0 memories and a corridor is 1,430 um wide, wider than
  the pair (1,076 um), so the west arm is at least that wide, and the
  southwest quarter fits six memories only in two rows at its west end.
  The northwest arm takes the remaining two memories in its own rows.
- The southeast pair needs no corridor between its lane-0 memories, since
  its window nets leave along its pin channel, which is the pair's corridor.
- The hub sits at the southwest quarter's east end, where the corridor's
  foot and the southeast channel meet, and not at the notch's corner,
  which the top-east memory and the track pins' column take.
- A memory beside each partition of the northwest pair, as in an earlier
  layout of 9.2 mm2, would make the arm 2.2 mm wide and leave the southwest
  quarter with the hub alone.
