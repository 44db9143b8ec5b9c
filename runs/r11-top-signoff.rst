R11: the top's whole sign-off run
=================================

``signoff run signoff/kedougou_trf.toml --record`` on the top of R10
(``b1c488a``) with the partition of R09, 39 minutes::

   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          9 of 10 items passed
           fail gds/macros: 1 macros differ from their own GDS files:
           sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL kedougou_trf (not signed off): 29 passed; failed: lvs

Figures: setup +0.540 ns at ss, hold +0.113 ns at ff, 168 mW on the
sustained workload with 6 mW counted for each memory, static drop 0.49%
(VDD) and 0.51% (VSS) fed at the top's met5 pins, clock skew over the top's
registers 0.75 ns.

The LVS failure was the GDS merge: the reader draws a macro from its LEF
unless the LEF names a FOREIGN cell, which the memory's LEF does not, so
the memory cells in the top's GDS held only their pins. ``drc`` passed on
that GDS, which therefore lacked the memories' own metal; it does not stand
for the GDS with the memories drawn. ``flow/common/gds_merge.py`` now takes
every macro from its drawn layout (``f818224``). The partition, whose GDS
was streamed again with it, passed its whole run once more (R09's figures
unchanged). On the top's GDS streamed again, ``signoff run ... --only lvs``
passes every item (the memories now compared as the kit's black boxes);
DRC has not been run on that GDS yet.
