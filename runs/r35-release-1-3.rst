R35: release 1.3, the road memories on their own port clocks
=============================================================

The release run of commit ``ba9e9aa``, from a clean checkout in a fresh
build folder that nothing else touched: ``make -j2 signoff
SIGNOFF_ARGS=--record``, then ``signoff run --release`` at both levels, each
into a folder of its own once the level's own run had passed, then ``make
handoff``. The commit moves the memory clocking of runs R30 to R33 into
place, with the corridors of R34, and release 1.2's files go. Continuous
integration (``.ci/run``) passed on a clean clone of ``a4f751e``, whose
code is that of ``ba9e9aa``, in 22 minutes.

Two earlier candidates did not become the release:

- Commit ``8ace6de`` rebuilt R34's final layout byte for byte. Its run was
  stopped in the partition's sign-off once the same layout's top run, made
  beside it, failed sign-off's clocks group on 11 clock pins of the merge
  (190 ps at tt against 150, R34). The ECO's split of long clock leaves
  followed.
- Commit ``95360a0`` gave SIGNOFF PASS at both levels in ``make signoff``
  and in the partition's release run. ``make handoff`` then stopped: the
  writer of the top's plain SDC met ``get_libs``, which the constraints
  called in every mode though they use it in the layout mode only, and the
  hand-off's check of the written file compared library cells with their
  corner's library name. Both were mended in ``ba9e9aa``, and the top's
  release run of ``95360a0`` was stopped.

``make signoff``
----------------

``make -j2 signoff`` rebuilt both levels from the RTL to GDS, ran every
check of the project's own and then sign-off at both levels and on the
memory views, in 70 minutes. Both levels' DEF are those of the stopped
candidates and of R34's final build, byte for byte. Every project check passed and every self-test failed as it
must: the scan shift through all 12 chains, the four-state simulation,
flat timing, both budget versions (the second holds, the first must not),
the memories' read-data hold on the views, the port clocks, the clock
arrivals, the clock-tree slew, the memory clock edges against the circuit,
the memory views against their recorded simulations, the cell census, the
partition check, the floorplan check and the corridor counts::

   SIGNOFF OPEN sram_views (not signed off): 2 passed; open: logic, arcs
   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  drc          3 of 3 items passed, 557 s
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clocks       16 of 16 items passed, 641 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  mutants      3 of 3 items passed, 1057 s
   PASS  lvs          11 of 11 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1774 s
   figures: ... die_area_um2=7.9984e+06 ... wire_length_um=3.6224e+06 power_mw=124
            period_ns=9.259 setup_slack_ns=0.44493 hold_slack_ns=0.1079 ...

The memory views' configuration passes its lock and Liberty checks (18
items) and ends open on the two items that ``signoff/pending`` lists as the
command's: at every corner ngspice had not finished the reduced netlist's
logic walk after 30 minutes, which takes 17 to 22 hours a corner (R32).
``make sram-views-recorded``, the project's check of the views, passed
and found all five perturbed tables. The corridor counts are R34's final
build's to the net.

``signoff run --release``
-------------------------

Both release runs passed, with nothing open and every figure held to the
record that ``make signoff`` had just written::

   SIGNOFF PASS trf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kedougou_trf: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff``
----------------

``make $(make -s handoff-layouts) handoff`` built and checked every view
from the layouts as they stood, the memory's ss, tt and ff views among
them, and its self-test found every fault::

   hand-off self-test: every fault found
   HAND-OFF PASS: 40 views in build/handoff/MANIFEST.txt, commit ba9e9aa7520e (dirty)

The manifest marks the checkout dirty because ``make signoff
SIGNOFF_ARGS=--record`` had rewritten ``runs/signoff.csv`` with this run's
figures, which a later commit records.

Memory paths before and after
-----------------------------

Before is R29, release 1.2, on the kit's typical view of the memory with
its 10% derate; after is this run on the characterized views, worst slack
in ns. The ``road_def`` rows are flat timing of the assembly, the others the
top's own timing with the partitions' views. The first two after-rows are
setup at ss and hold at ff, the others setup at ss then hold at ff.

=======================================  ====================  ====================
Path                                     R29, ss / ff          R35, ss / ff
=======================================  ====================  ====================
``road_def`` setup, ``u_quadrant0`` to 3  +0.745 (worst of 4)   +2.840, +2.726,
                                                               +2.457, +3.626
``road_def`` hold at ff, same order       +0.218 (worst of 4)   +0.678, +0.654,
                                                               +0.901, +0.767
Capture beside the memory                 --                    +0.460 / +0.442
Port 1 address and select at the memory   +1.508 / +0.400       +2.117 / +0.532
Port 0 pins at the memory (clk0)          +5.339 / +0.105       +5.690 / +0.137
Divider phase register                    --                    +0.848 / +0.528
Register read (``read_word``)             +0.572 / +0.161       +1.250 / +0.250
=======================================  ====================  ====================

The road words now leave a register beside the memory a cycle before the
partition takes them, so ``road_def`` reaches at most 52.7% of the period
against the second version's 80% (``make flat-budgets``). The capture's
setup stays the least margin on the memory paths, up from +0.21 ns in
R33 with the delay cell beside each capture clock buffer (R34).

The port clocks' phases at the memory pins, from the extracted layout
(``make memory-clock-edges``, midway between early and late), against the
views' needs of 2.2, 1.2 and 0.8 ns of high phase on ``clk1``:

=================  =================  =================  =================
Port clocks (ns)   ss                 tt                 ff
=================  =================  =================  =================
clk1 high phase    2.955 to 3.053     1.691 to 1.738     1.122 to 1.150
clk1 low phase     6.206 to 6.304     7.521 to 7.568     8.109 to 8.137
clk0 high phase    9.140 to 9.191     9.208 to 9.240     9.235 to 9.252
clk0 low phase     9.327 to 9.378     9.278 to 9.310     9.266 to 9.283
=================  =================  =================  =================

Release 1.2 against 1.3
-----------------------

=====================================  ==================  ==================
Figure                                 Release 1.2 (R29)   Release 1.3 (R35)
=====================================  ==================  ==================
Box (um)                               2,697.44 x          2,692.84 x
                                       2,964.80            2,970.24
Box, L (mm2)                           7.997, 5.998        7.998, 5.999
Memory view                            kit's typical,      characterized at
                                       too fast at ss      ss, tt and ff
Latency (cycles)                       30                  31
Partition setup, hold (ns)             +0.056, +0.070      +0.048, +0.080
Top setup, hold (ns)                   +0.370, +0.090      +0.445, +0.108
Flat setup at ss, hold at ff (ns)      +0.250, +0.103      +0.331, +0.115
Worst port clock (ns, ss / ff)         0.224 / 0.086       0.175 / 0.081
Top cells, placed and routed           27,655              29,627
Top cell area (um2)                    276,762             294,781
Top wire length (m)                    3.48                3.62
Power (mW)                             167.9               124.0
IR drop, top                           0.33%               0.21%
Worst corridor cut (routed)            59%                 59%
=====================================  ==================  ==================

The power of the macros fell from 147.1 to 97.6 mW, the rest from 20.9 to
26.4 mW. The kit's view of the memory carries internal power tables, which
gave the twelve memories about 122 mW in R29. The characterized views
carry none, so each memory now counts the specification's 6 mW, beside
the four partitions' 25.5 mW from their own runs. The top's own cells
draw more, mostly in the clock tree (13.5 mW against 8.6).

Not checked
-----------

- Sign-off's logic and arcs checks of the memory views, which end on their
  time-out (tool items); the project's check of the views stands in.
- The reduced memory netlist against the whole one, which does not expand
  in ngspice in a working session; the memories keep a 10% derate.
