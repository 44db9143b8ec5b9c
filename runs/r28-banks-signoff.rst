R28: first sign-off of the banks outline
========================================

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``e797dce``, the
banks outline of R27 candidate 12 as the release's plan, from a checkout
beside the project in a fresh build folder. Both levels were rebuilt from
the RTL to GDS, and every check of the project's own passed, the corridor
counts included (the figures of R27 candidate 12, to the net). The
partition signed off as before. The top failed on one item::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 198 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_quadrant0/test_mode 0.7631 ns (at most 0.75), u_quadrant1/test_mode 0.7628 ns (at most 0.75)
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1740 s
   SIGNOFF FAIL kedougou_trf (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Cause and fix
-------------

``test_mode`` is held low by case analysis in every mode of the flow, so
the flow's own repair sees no slew on its nets, while sign-off checks it.
The ECO takes the case off for its last slew repair. In this outline one
net carries ``test_mode`` from a buffer near the south pins to three of the
partitions, 1.2 to 1.6 mm away. The repair's one round widened its
driver to ``buf_12``, which left the far pins at 0.72 ns in the flow's
analysis, above the ECO's 0.675 ns but under the limit, and sign-off
read 0.763 ns.

The ECO's remaining-slew repair now runs up to three rounds. A far pin
whose driver is among the widest gets a repeater halfway to it, and
antenna diodes and load gates follow their wire instead of getting one of
their own. On the layout of R27 candidate 12 the second and third rounds
put eight repeaters on the ``test_mode`` net, and sign-off's electrical and
slack checks passed (setup +0.370 ns, hold +0.090 ns in the top's own
timing). The fix is commit ``3ab0cbb``, signed off in R29.

The release runs that were to follow on this build were stopped.
