R18: clean sign-off of the earlier floorplan
============================================

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``1b36f9f``, in a
fresh checkout and build folder. The layouts are those of R17: the notch
1,188.18 x 1,022.72 um, 15.5% of a box of 3,248.52 x 2,409.92 um. The run
was made as the best signed-off database while the top's floorplan was
drawn again with the notch a quarter of the box (R19).

Every project check passed: scan shift through all 12 chains, the
four-state simulation with its self-test, flat timing in both modes at ss
and ff with its self-test, budgets v2 in all four contexts (version 1 fails,
as its self-test expects), the read-data hold and the port-register clocks
with its self-test. Both levels passed sign-off:

::

   PASS  drc          3 of 3 items passed, 569 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 756 s
   PASS  lvs          11 of 11 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ===========  ============
Figure                      Partition    Top
==========================  ===========  ============
Setup slack (ns)            +0.056       +0.374
Hold slack (ns)             +0.070       +0.096
Power (mW)                  6.31         167.0
Static IR drop              0.008%       0.51%
Die area (um2)              280,338      7,828,670
Frame, latency (cycles)     16, 30       16, 30
==========================  ===========  ============

The figures match the record of ``db9b998`` except the top's cell area
(291,004 um2 against 290,973), which is R17's antenna repair. The run's
``runs/signoff.csv`` was not committed, since this floorplan was replaced;
the figures above are copied from it. Nothing failed.
