Runs
====

One row per run that reached a stage worth recording. Slack is the flow's
own report at ss (setup) and ff (hold), in ns; area is standard-cell area in
um2. A record of each run that decided something is linked from the first
column.

RTL freeze: the RTL of commit ``252bb25`` is frozen. The partition was
signed off on it (R06), the top was routed and timed flat on it (R08), and
its coverage and mutants are at their bars.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `R01 <r01-lanes-trial.rst>`_
     - RTL of ``0b294c7``, package copies at 1, 2, 3 lanes
     - partition
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 73,352 / 109,540 / 143,698
   * - `R02 <r02-partition-two-lanes.rst>`_
     - RTL at two lanes, before ``0b294c7``
     - partition
     - final
     - +0.009
     - 0
     - +0.018
     - 0
     - 0
     - 132,973
   * - `R03 <r03-top-floorplan-two-lanes.rst>`_
     - RTL at two lanes, before ``0b294c7``
     - top
     - global route
     - -1.065
     - --
     - --
     - 0
     - --
     - --
   * - `R04 <r04-partition-three-lanes.rst>`_
     - ``b249b61``
     - partition
     - final
     - +0.007
     - 0
     - -0.009
     - 0
     - 0
     - 178,130
   * - `R05 <r05-top-floorplan-three-lanes.rst>`_
     - ``1ac16f5`` constraints before their fix
     - top
     - global route
     - -4.280
     - -623.1
     - +0.122
     - 0
     - --
     - 267,165
   * - `R06 <r06-partition-eco.rst>`_
     - ``f6fb578``
     - partition
     - final
     - +0.014
     - 0
     - +0.009
     - 0
     - 0
     - 178,888
   * - `R07 <r07-top-floorplan-thirds.rst>`_
     - ``c24157a`` with this floorplan
     - top
     - global route
     - -2.900 (func +0.10)
     - -263
     - +0.100
     - 0
     - --
     - 292,593
   * - `R08 <r08-top-clock-tree.rst>`_
     - ``07583a6`` with the planned clock tree
     - top
     - final
     - +0.462
     - 0
     - +0.081
     - 0
     - 0
     - 294,018
   * - `R09 <r09-signoff.rst>`_
     - layout of R06, bench of ``2f05571``
     - partition
     - sign-off: PASS
     - +0.014
     - 0
     - +0.009
     - 0
     - 0
     - 178,888
   * - `R10 <r10-top-eco.rst>`_
     - ``b1c488a``
     - top
     - final
     - +0.483
     - 0
     - +0.081
     - 0
     - 0
     - 294,153
   * - `R11 <r11-top-signoff.rst>`_
     - layout of R10 (``b1c488a``)
     - top
     - sign-off: FAIL on lvs
     - +0.540
     - 0
     - +0.113
     - 0
     - 0
     - 294,153
   * - `R12 <r12-flat-timing.rst>`_
     - layouts of R10 and R06
     - assembly, flat
     - flat timing, 4 contexts
     - +0.201
     - 0
     - +0.081
     - --
     - --
     - --
   * - `R13 <r13-boundary-clocks.rst>`_
     - top of R10 from detailed routing, boundary clock ECO; partition of R06
     - top, and assembly flat
     - final, flat timing
     - +0.255 (flat +0.201)
     - 0
     - +0.080 (flat +0.080)
     - 0
     - 0
     - 294,848
   * - `R14 <r14-second-budget.rst>`_
     - second budget version, both levels from synthesis
     - partition, top, flat
     - sign-off (both pass), flat timing
     - partition +0.056, top +0.043 (flat +0.042)
     - 0
     - partition +0.070, top +0.040 (flat +0.053)
     - 0
     - 0
     - 176,367 / 290,038
   * - `R15 <r15-budget-bound-top.rst>`_
     - partition of R14; top on budget-bound views, reset branch
     - top, and assembly flat
     - sign-off, fails clock and data slew
     - +0.355 (flat +0.250)
     - 0
     - +0.041 (flat +0.041)
     - 0
     - 0
     - 288,622
   * - `R16 <r16-top-slew-hold.rst>`_
     - ``db9b998``, both levels from a clean checkout (``make signoff``)
     - partition, top, flat
     - sign-off: partition passes, top fails antenna on one net by 1%
     - partition +0.056, top +0.374 (flat +0.250)
     - 0
     - partition +0.070, top +0.096 (flat +0.103)
     - 0
     - 0
     - 176,367 / 290,973
   * - `R17 <r17-antenna-after-repeaters.rst>`_
     - ``bb2a1fa``, top of R16 from its ECO stage
     - top, and assembly flat
     - top sign-off: 28 pass, LVS and level fail on a copied partition run
     - +0.430 (flat +0.250)
     - 0
     - +0.103 (flat +0.103)
     - 0
     - 0
     - 291,004
   * - `R18 <r18-baseline-signoff.rst>`_
     - ``1b36f9f``, clean checkout, layouts of R17
     - both, ``make signoff``
     - SIGNOFF PASS at both levels
     - +0.374 (flat +0.250)
     - 0
     - +0.096 (flat +0.103)
     - 0
     - 0
     - 291,004
   * - `R19 <r19-quarter-notch.rst>`_
     - ``bf5d29e``, top from its floorplan, candidates A, B and C
     - top, and assembly flat
     - final; every project check passes on C
     - +0.192 (flat +0.250)
     - 0
     - +0.108 (flat +0.103)
     - 0
     - 0
     - 291,633
   * - `R20 <r20-signoff-quarter-notch.rst>`_
     - ``ef32efa``, clean checkout
     - both, ``make signoff``
     - partition SIGNOFF PASS; top 29 of 30, clock-pin slew 157 ps at tt
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,630
   * - `R21 <r21-signoff.rst>`_
     - ``cf20f8e``, clean checkout
     - both, ``make signoff``
     - SIGNOFF PASS at both levels, every project check passes
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,633
   * - `R22 <r22-release.rst>`_
     - ``16b5282`` (release 1.0), clean checkout
     - both, ``make signoff``, ``--release``, ``make handoff``
     - SIGNOFF PASS at both levels in both runs; 37 hand-off views
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,633
   * - R23
     - ``36d2dc5``, clean checkout under ``/var/cache``
     - both, ``make signoff``
     - partition SIGNOFF PASS; top SIGNOFF OPEN on the box goal alone; lock
       not run from there
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,633

   * - `R24 <r24-central-hub.rst>`_ 1
     - central-hub candidate 1, 7.98 mm2 box
     - top
     - global route failed
     - -5.411 (placed)
     - -912.6
     - --
     - 2,664 nets on 1,232 tracks
     - --
     - --

   * - R24 2
     - candidate 2 (``0532b56``), 7.98 mm2
     - top
     - global route failed
     - +0.288 (tree)
     - 0
     - +0.101
     - 11,743 gcell edges short
     - --
     - 269,805

   * - R24 3
     - candidate 3 (``0532b56``), 8.76 mm2
     - top
     - global route, overflow after repair
     - -0.689
     - --
     - --
     - 338 nets on 149 tracks
     - --
     - 262,956

   * - R24 4
     - candidate 4 (``c0823ce``), 9.07 mm2
     - top
     - detailed route; ECO stopped
     - -0.559
     - -3.932
     - +0.068
     - 0
     - 0
     - 288,825

   * - R24 5
     - candidate 5 (``6532ede``), 9.55 mm2
     - top
     - global route
     - -7.517
     - -1,729.7
     - -0.064
     - 0
     - --
     - 371,900

   * - `R25 <r25-signoff.rst>`_
     - ``2ced8db`` (release 1.1's code), clean checkout; its build folder
       rebuilt from outside during the run, byte for byte the same
     - both, ``make signoff``
     - partition SIGNOFF PASS; top SIGNOFF OPEN on the box goal alone
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,633

   * - `R26 <r26-release.rst>`_
     - ``d2eea7e`` (release 1.1), clean checkout
     - both, ``make signoff``, ``--release``, ``make handoff``
     - partition SIGNOFF PASS in both runs; top SIGNOFF OPEN on the box goal
       alone, and ``--release`` FAIL on it; 37 hand-off views
     - +0.159 (flat +0.250)
     - 0
     - +0.105 (flat +0.103)
     - 0
     - 0
     - 291,633

   * - `R27 <r27-banks.rst>`_ 1
     - banks candidate 1, 7.999 mm2 box, southeast bank on the notch's line
     - top
     - global route failed
     - +0.460 (tree)
     - 0
     - +0.100
     - 2,267 nets on 1,578 tracks
     - --
     - --

   * - R27 3
     - banks candidate 3, bank 314 um east
     - top
     - detailed route stopped at 1,400 to 3,200 violations
     - +0.467 (global)
     - 0
     - +0.100
     - 0
     - stopped
     - 281,136

   * - R27 4
     - banks candidate 4, 50 um pin channels
     - top
     - final; flat timing, budgets and port clocks pass; two cuts at 62
       and 65%
     - +0.180 (flat +0.180)
     - 0
     - +0.054
     - 0
     - 0
     - 273,627

   * - R27 12
     - banks candidate 12, the review's fixes (commit ``e797dce``)
     - top
     - final; flat timing, budgets, port clocks and every corridor cut pass
     - +0.227 (flat +0.250)
     - 0
     - +0.103 (flat +0.103)
     - 0
     - 0
     - 276,627

   * - `R28 <r28-banks-signoff.rst>`_
     - ``e797dce`` (banks outline), clean checkout
     - both, ``make signoff``
     - partition SIGNOFF PASS; top SIGNOFF FAIL on two partition pins'
       slew alone (``test_mode``, 0.763 ns against 0.75); release runs
       stopped
     - +0.227 (flat +0.250)
     - 0
     - +0.103 (flat +0.103)
     - 0
     - 0
     - 276,627

   * - `R29 <r29-release-1-2.rst>`_
     - ``3ab0cbb`` (release 1.2), clean checkout
     - both, ``make signoff``, ``--release``, ``make handoff``
     - SIGNOFF PASS at both levels in both runs, the box goal met; 37
       hand-off views
     - +0.370 (flat +0.250)
     - 0
     - +0.090 (flat +0.103)
     - 0
     - 0
     - 276,762

   * - `R30 <r30-road-memory-characterization.rst>`_
     - the kit's memory netlist, reduced; release 1.2 layout rebuilt from
       ``f22f86a``
     - road memory (ngspice at ss, tt, ff); top read for census and clock
       tree
     - stopped: at ss the memory needs 10.5 to 11.0 ns at an even duty
       cycle, so no view was written
     - --
     - --
     - --
     - --
     - --
     - --

   * - `R31 <r31-road-memory-clocks-layout.rst>`_
     - RTL of ``50f6fd2`` (memory port clocks), flow of ``ab593b6``
     - both, ``make all``, flat timing, project checks, sign-off slack and
       electrical
     - final at both levels; sign-off slack and electrical pass; the
       capture misses by 0.15 to 0.52 ns with the simulated read at ss
       (estimate)
     - +0.667 (flat +0.380)
     - 0
     - +0.099 (flat +0.102)
     - 0
     - 0
     - 310,848

   * - `R33 <r33-memory-views-top.rst>`_
     - ``next/memory-clocks`` at ``c33dc70`` to ``dc57e3b``, the memory's
       characterized views
     - top, six builds; sign-off at both levels on the fourth and sixth
     - final; every sign-off check passes at both levels on the sixth
       build but the comparison with release 1.2's record; five corridor
       cuts at 62 to 70% against 60%
     - +0.335
     - 0.000
     - +0.093
     - 0
     - 0
     - 296,633

   * - `R32 <r32-road-memory-views.rst>`_
     - the road memory on the shaped and divided clocks, ngspice, reduced
       netlist
     - characterization at ss, tt and ff, Liberty views, their own check,
       sign-off's models check started
     - views written; every read and write passes at the design's phases;
       own check passes at every corner; sign-off's models check: liberty
       passes, logic and arcs time out after 60 minutes (a tool item)
     - --
     - --
     - --
     - --
     - --
     - --

   * - `R31 <r31-road-memory-clocks-layout.rst>`_, on the views
     - ``next/memory-clocks`` at ``1d207d0`` and after, ``SRAM_VIEW=char``
     - top, ``make all``, sign-off slack and electrical, gate-level
       simulation at both levels
     - final; electrical and gate-level simulation pass; every memory path
       met at every corner; setup misses on the reset branch to the
       partitions
     - -0.864 (sign-off)
     - -2.424 (sign-off)
     - +0.097 (sign-off)
     - 0
     - 0
     - 290,576

   * - `R34 <r34-corridors.rst>`_
     - the change in place (work branch, ``158f064`` to ``6356207``), the
       memory's characterized views
     - top, ten builds to global routing, two to the end; project checks;
       sign-off at the top on two builds
     - final; every corridor cut at or under 60% routed (worst 59%); the
       clock leaf split in the ECO mends sign-off's clocks group
     - +0.331
     - 0.000
     - +0.115
     - 0
     - 0
     - 294,781

   * - `R35 <r35-release-1-3.rst>`_
     - ``ba9e9aa`` (release 1.3), clean checkout
     - both, ``make -j2 signoff``, ``--release``, ``make handoff``
     - SIGNOFF PASS at both levels in both runs, the box goal met; memory
       views open on their two tool items; 40 hand-off views
     - +0.445 (flat +0.331)
     - 0
     - +0.108 (flat +0.115)
     - 0
     - 0
     - 294,781
