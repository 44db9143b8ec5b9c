R29: release 1.2, the banks outline in 8.0 mm2
===============================================

The release run of commit ``3ab0cbb``, from a clean checkout beside the
project in a fresh build folder that nothing else touched: ``make signoff
SIGNOFF_ARGS=--record``, then ``signoff run --release`` at both levels, each
into a folder of its own once the partition's own run had passed, then
``make handoff``. The commit is the banks outline of R27 candidate 12 with
the ECO's slew repair that R28 asked for. Continuous integration
(``.ci/run``) passed on clean clones of commit ``7732937``, whose code is
that of ``3ab0cbb``, in 19 minutes, and of the release documents' commit
``271be2d``, in 17 minutes.

``make signoff``
----------------

``make signoff`` rebuilt both levels from the RTL to GDS in 48 minutes.
The partition's DEF is byte for byte that of releases 1.0 and 1.1. Every project
check passed and every self-test failed as it must: the scan shift, the
four-state simulation, flat timing, both budget versions (the second
holds, the first must not), the memories' read-data hold, the port
clocks, the clock arrivals, the cell census, the partition check, the
floorplan check and the corridor counts. Both levels signed off, the box
goal included::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 192 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  lvs          11 of 11 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1674 s
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=7.9974e+06 ... wire_length_um=3.4784e+06 power_mw=167.93
            period_ns=9.259 setup_slack_ns=0.36993 hold_slack_ns=0.090475 ...

The corridor counts are those of R27 candidate 12 and R28 to the net, and
every cut holds in the model and in the router's count (floorplan notes,
section Corridors). The ECO's slew repair put eight repeaters on the
``test_mode`` net, and the partitions' ``test_mode`` pins passed.

``signoff run --release``
-------------------------

Both release runs passed, with nothing open and every figure held to the
record that ``make signoff`` had just written::

   SIGNOFF PASS trf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kedougou_trf: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff``
----------------

``make $(make -s handoff-layouts) handoff`` built and checked every view
from the layouts as they stood, without running a stage, while the top's
release run read the same folder. Its self-test found every fault::

   hand-off self-test: every fault found
   HAND-OFF PASS: 37 views in build/handoff/MANIFEST.txt, commit 3ab0cbbccbb9 (dirty)

The manifest marks the checkout dirty because ``make signoff
SIGNOFF_ARGS=--record`` had rewritten ``runs/signoff.csv`` with this run's
figures, which a later commit records. No other file differed from the
commit.

Releases 1.0 and 1.1 against 1.2
--------------------------------

Release 1.1 (R26) rebuilt release 1.0's layout byte for byte at both
levels, so its column holds release 1.0's figures (R21) as well.

=====================================  ==================  ==================
Figure                                 1.0 and 1.1 (R26)   Release 1.2 (R29)
=====================================  ==================  ==================
Box (um)                               3,374.56 x          2,697.44 x
                                       3,013.76            2,964.80
Box, L (mm2)                           10.17, 7.63         7.997, 5.998
Content of the L                       48% (3.70 mm2)      61% (3.69 mm2)
Box goal (8.0 mm2)                     missed, listed      met
Top wire length (m)                    4.79                3.48
Top cells after routing                30,793              27,655
Top power (mW)                         167.7               167.9
Top static drop (sign-off)             0.43%               0.33%
Top setup, hold (ns)                   +0.159, +0.105      +0.370, +0.090
Partition setup, hold (ns)             +0.056, +0.070      +0.056, +0.070
Flat setup ss, hold ff (ns)            +0.250, +0.103      +0.250, +0.103
Flat slack, road_def (ns)              +0.516, +0.123      +0.745, +0.218
Flat slack, map and mask (ns)          +2.954, +0.471      +4.329, +0.245
Flat slack, rst_n (ns)                 +2.177, +0.922      +2.695, +0.798
Flat slack, scan_in (ns)               +1.235, +0.259      +1.531, +0.232
Flat slack, results (ns)               +0.968, +0.364      +1.508, +0.379
Flat slack, scan_out (ns)              +0.757, +0.596      +0.374, +0.542
Worst port clock, ss and ff (ns)       0.246, 0.097        0.224, 0.086
Fullest corridor (routed)              54%, southeast pin  59%, east of the
                                       channel             northwest pair
=====================================  ==================  ==================

The flat slacks are setup and hold of each budget group in functional
mode, the worst of the four contexts and both corners. The assembly's
worst flat setup and hold paths lie inside a partition and are the same
in both releases. The content is the partitions, the memories and the
top's cells after routing.

The windows now open straight into the hub, and the map, the candidates and
the road words gained slack. The scan-out group lost 0.38 ns and stays
inside its second-version budget of 75% (72.1% seen).

The top's cells after routing
-----------------------------

``make census`` sorts every standard cell of the routed top by the step
that added it. The table of releases 1.0 and 1.1, whose layout is the same, is in R25;
these are release 1.2's.
Taps and fill are counted apart from the 27,655 cells that the stages
report.

=====================================  =======  ===========
Kind                                   Cells    Area (um2)
=====================================  =======  ===========
Synthesized logic, as synthesized      9,134    65,841
Synthesized logic, resized             2,924    33,853
Scan flops swapped in                  2,830    76,503
Timing buffers (placement and setup)   9,018    71,482
Setup repair, rebuilt logic            603      4,587
Design repair buffers                  824      6,155
Port buffers                           304      3,476
Hold buffers                           1,063    6,100
Clock tree buffers                     482      6,316
Clock branch buffers                   5        30
ECO clock delay cells                  37       314
ECO memory pin buffers                 4        30
ECO slew repeaters                     8        120
Antenna diodes                         163      408
Antenna repeaters and load gates       206      1,360
Tie cells                              50       188
**Cells that the stages count**        27,655   276,762
Tap cells                              29,172   36,500
Fill cells                             243,118  1,870,046
=====================================  =======  ===========

Against release 1.1 the smaller box took 2,800 timing buffers off the long
nets of placement, and 330 buffers of design repair, while hold repair
added 140 cells and 720 more cells of logic were resized. Taps and fill
fell with the core, from 492,000 to 272,000 cells.

What was not run
----------------

Everything that ``make signoff``, the release runs and ``make handoff``
contain was run. The chip-level checks that the integration notes leave to
the chip team (the serializer's side of the track pins, the chip's own
timing of the block) are outside this run.
