R22: release 1.0
================

The release run, from a clean checkout of the release commit ``16b5282`` in
a fresh build folder: ``make signoff SIGNOFF_ARGS=--record``, then
``signoff run --release`` at both levels, each into a folder of its own
once the partition's own run had passed, then ``make handoff``.

``make signoff`` rebuilt both levels from the RTL to GDS, passed every
project check, and gave the verdicts of R21 with the same figures: its
record left ``runs/signoff.csv`` unchanged.

::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff exit 0

The release runs hold the figures to that record as well (check
``record``):

::

   PASS  drc          3 of 3 items passed, 679 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS trf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kedougou_trf: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` built and checked 37 views (518 MB) in ``build/handoff``,
its self-test found every fault, and the manifest names the commit:

::

   hand-off self-test: every fault found
   HAND-OFF PASS: 37 views in build/handoff/MANIFEST.txt, commit 16b52822d448 (clean)

==========================================  ===========
View                                        Bytes
==========================================  ===========
trf_quadrant/trf_quadrant.gds               29,632,850
trf_quadrant/trf_quadrant.lef               180,931
trf_quadrant/trf_quadrant.v                 3,701,688
trf_quadrant/trf_quadrant_ss.lib            1,028,659
trf_quadrant/trf_quadrant_tt.lib            1,188,851
trf_quadrant/trf_quadrant_ff.lib            1,191,547
trf_quadrant/trf_quadrant_max.spef          42,422,826
trf_quadrant/trf_quadrant_nom.spef          41,769,252
trf_quadrant/trf_quadrant_min.spef          40,216,473
trf_quadrant/trf_quadrant_func_v1.sdc       2,569
trf_quadrant/trf_quadrant_func_v2.sdc       2,573
trf_quadrant/trf_quadrant_shift_v1.sdc      2,538
trf_quadrant/trf_quadrant_shift_v2.sdc      2,546
trf_quadrant/trf_quadrant_scan_chains.txt   124,582
kedougou_trf/kedougou_trf.gds               129,677,056
kedougou_trf/kedougou_trf.lef               149,655
kedougou_trf/kedougou_trf.v                 26,699,629
kedougou_trf/kedougou_trf_max.spef          78,722,618
kedougou_trf/kedougou_trf_nom.spef          74,441,500
kedougou_trf/kedougou_trf_min.spef          70,143,058
kedougou_trf/kedougou_trf_func.sdc          4,077
kedougou_trf/kedougou_trf_shift.sdc         3,170
kedougou_trf/kedougou_trf_scan_chains.txt   113,575
flat/                                       14 reports and both budget checks
==========================================  ===========

CI (``.ci/run``, the README's ``make ci``) passed on a clean clone of the
release commit in about 20 minutes. Nothing failed and nothing was
skipped.
