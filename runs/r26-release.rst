R26: release 1.1
================

The release run, from a clean checkout of the release commit ``d2eea7e``
beside the project, in a fresh build folder that nothing else touched:
``make signoff SIGNOFF_ARGS=--record``, then ``signoff run --release`` at
both levels, each into a folder of its own once the partition's own run had
passed, then ``make handoff``.

The release commit adds only documents and the records of R25 to commit
``2ced8db``, whose code R25 signed off. It lists the box goal as missed,
so the top cannot be signed off, and ``--release``, which admits no open
item, fails there by design.

``make signoff``
----------------

``make signoff`` rebuilt both levels from the RTL to GDS in 52 minutes, and
its DEF and netlists are byte for byte those of R23, R25 and release 1.0.
Every project check passed and every self-test failed as it must, with the
figures of R25. The record left ``runs/signoff.csv`` unchanged.

::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 612 s
   PASS  lvs          11 of 11 items passed, 1242 s
   PASS  drc          3 of 3 items passed, 2186 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN kedougou_trf (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

``signoff run --release``
-------------------------

The partition's release run passed, its figures held to the record. The
top's failed on the box goal alone, which a release run does not admit as
open, and held every other figure to the record:

::

   SIGNOFF PASS trf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.017e+07 (at most 8e+06) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL kedougou_trf (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

``make handoff``
----------------

``make $(make -s handoff-layouts) handoff`` built and checked every view
from the layouts as they stood, without running a stage, while the top's
release run read the same folder. Its self-test found every fault, and the
manifest names the release commit:

::

   hand-off self-test: every fault found
   HAND-OFF PASS: 37 views in build/handoff/MANIFEST.txt, commit d2eea7e7a266 (clean)

The 37 views (518 MB) are those of release 1.0, listed in R22, with the
same sizes.

CI
--

``.ci/run`` (the README's ``make ci``) passed on a clean clone of the
release commit in 17 minutes, from a new build folder of its own.

What was not run
----------------

Nothing was skipped. The memory timing rests on the kit's typical-only
view with 10% derate and on the project's zero-delay rising-edge read arc,
so every figure that involves the memories is an estimate.
