R25: sign-off of release 1.1's code
===================================

Release 1.1 asks for the top's box at 8.0 mm2 or less. No outline under
that kept the plan's rules (R24, and the floorplan notes, section Smallest
box), so release 1.1 keeps the outline of release 1.0 and lists the goal
as missed. This run is a clean ``make signoff SIGNOFF_ARGS=--record`` of
commit ``2ced8db``, the last commit that changed code, from a fresh
checkout beside the project and a fresh build folder. The release commit
``d2eea7e`` adds only this run's records and documents, and the release
run R26 repeats it from a clean checkout of that commit.

An earlier clean run (R23) of commit ``36d2dc5`` from a checkout under
``/var/cache`` gave the same figures, but its lock check read nothing
there and reported N/A, so the later runs were made from checkouts beside
the project, where the lock check passes.

While the top's sign-off ran, a ``make pictures`` call from the project's
own checkout named this run's build folder by its absolute path. Every
stamp holds the build folder's name in the stage's settings, so that call
took each stage as changed and rebuilt both levels' layouts in the folder
between 04:08 and 04:15, while sign-off read it. Every rebuilt file is byte
for byte that of R23 (DEF, netlists, SPEF, LEF and timing views of both
levels), and the GDS files were not rewritten, so the verdicts below rest
on the same content. A build folder must still not be shared, so the
release was repeated as R26, and this run's own ``--release`` runs and
hand-off were stopped.

Sign-off
--------

``make signoff`` rebuilt both levels from the RTL to GDS. The DEF and
netlists of both levels are byte for byte those of release 1.0 (R22), so
every figure of release 1.0 holds again.

::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.017e+07 (at most 8e+06) [open: ...]
   SIGNOFF OPEN kedougou_trf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every project check passed, and every self-test failed as it must:

::

   SCAN SHIFT PASSED: 2 chains of trf_quadrant
   SCAN SHIFT PASSED: 12 chains of kedougou_trf
   flat func slow setup 0.250 tns 0.000 hold 0.328
   flat func fast setup 2.699 tns 0.000 hold 0.103
   flat shift slow setup 1.776 tns 0.000 hold 0.328
   flat shift fast setup 6.952 tns 0.000 hold 0.103
   BUDGETS PASS: version 2 holds in all four contexts
   worst 0.447 over 768 paths, u_road_ram_q1_l0.u_sram/dout1[29] -> u_quadrant1/road_def[29]
   PASS worst u_merge.stage_q[0]$_DFF_PP0_/CLK -0.246 ns (top registers of u_quadrant2, limit 0.30)
   PASS worst u_regfile.sl_mask[1]$_DFFE_PP0P_/CLK -0.097 ns (top registers of u_quadrant2, limit 0.30)
   All rules hold.

The top's only failed item is the box goal, which ``signoff/pending``
lists. Its other figures are release 1.0's: setup +0.159 ns, hold
+0.105 ns, 167.7 mW, a static drop of 0.43% (7.78 mV on ``VSS``), and LVS
and DRC clean (1,157 s and 1,969 s). The record left ``runs/signoff.csv``
unchanged. The whole run took 50 minutes.

CI (``.ci/run``, the README's ``make ci``) passed on a clean clone of
``2ced8db`` in 21 minutes, from a new build folder.

Release 1.0 against 1.1
-----------------------

The release run R26 gave every figure of this table again.

=====================================  ==================  ==================
Figure                                 Release 1.0 (R21)   Release 1.1 (R26)
=====================================  ==================  ==================
Box (um)                               3,374.56 x          3,374.56 x
                                       3,013.76            3,013.76
Box, L (mm2)                           10.17, 7.63         10.17, 7.63
Content of the L (3.70 mm2)            48%                 48%
Box goal (8.0 mm2)                     --                  missed, listed
Top wire length (mm)                   4.79                4.79
Top cells after routing                30,793              30,793
Top power (mW)                         167.7               167.7
Top setup, hold (ns)                   +0.159, +0.105      +0.159, +0.105
Partition setup, hold (ns)             +0.056, +0.070      +0.056, +0.070
Flat setup ss, hold ff (ns)            +0.250, +0.103      +0.250, +0.103
Flat slack, road_def (ns)              +0.516, +0.123      +0.516, +0.123
Flat slack, map and mask (ns)          +2.954, +0.471      +2.954, +0.471
Flat slack, rst_n (ns)                 +2.177, +0.922      +2.177, +0.922
Flat slack, scan_in (ns)               +1.235, +0.259      +1.235, +0.259
Flat slack, results (ns)               +0.968, +0.364      +0.968, +0.364
Flat slack, scan_out (ns)              +0.757, +0.596      +0.757, +0.596
Worst port clock, ss and ff (ns)       0.246, 0.097        0.246, 0.097
Fullest corridor (routed)              54%, southeast pin  54%, southeast pin
                                       channel             channel
=====================================  ==================  ==================

The flat slacks are setup and hold of each budget group in functional
mode, the worst of the four contexts and both corners.

The top's cells after routing
-----------------------------

``make census`` sorts every standard cell of the routed top by the step
that added it, from its name and master, and fails on a cell of no kind.
Both releases have the same database, so one table serves both. Taps and
fill are counted apart from the 30,793 cells that the stages report.

=====================================  =======  ===========
Kind                                   Cells    Area (um2)
=====================================  =======  ===========
Synthesized logic, as synthesized      9,960    73,584
Synthesized logic, resized             2,200    23,037
Scan flops swapped in                  2,830    76,516
Timing buffers (placement and setup)   11,801   87,806
Setup repair, rebuilt logic            427      3,045
Design repair buffers                  1,155    9,443
Port buffers                           334      1,453
Hold buffers                           920      4,534
Clock tree buffers                     555      8,468
Clock branch buffers                   5        45
ECO clock delay cells                  107      1,017
ECO memory pin buffers and repeaters   4        38
Antenna diodes                         199      498
Antenna repeaters and load gates       246      1,962
Tie cells                              50       188
**Cells that the stages count**        30,793   291,633
Tap cells                              51,260   64,137
Fill cells                             440,659  3,458,172
=====================================  =======  ===========

Synthesis gave 15,597 cells. Of these, 14,990 are still in the database
under their own names, 5,030 of them resized or swapped for their scan
twin, and 607 were removed by placement and setup repair. The other 15,803
are the flow's own:

- About 11,800 are buffers of timing repair. Some 9,900 of them come from
  timing-driven placement, which buffers the long nets of the floorplan
  before the clock tree exists, and about 1,900 from setup repair after
  the tree. The split rests on the order in which the tools number the
  buffers, since both use the same name.
- 427 cells of logic that setup repair rebuilt.
- 1,155 buffers and 334 port buffers repair slew, capacitance and fanout.
- 920 hold buffers, 667 cells of the clock tree and its ECO delays, 445
  antenna cells, 50 tie cells and 4 buffers of the ECO make up the rest.

What was not run
----------------

Nothing was skipped. The memory timing rests on the kit's typical-only
view with 10% derate and on the project's zero-delay rising-edge read arc,
so every figure that involves the memories is an estimate.
