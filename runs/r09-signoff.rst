R09: sign-off runs
==================

Partition
---------

``signoff run signoff/trf_quadrant.toml --record`` on the layout of R06 and
the bench of ``2f05571``, 15 minutes::

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 107 s
   PASS  equiv        5 of 5 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  rtl          5 of 5 items passed, 279 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  bench        15 of 15 items passed, 412 s
   PASS  power        3 of 3 items passed, 628 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  lvs          9 of 9 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  drc          3 of 3 items passed, 906 s
   SIGNOFF PASS trf_quadrant: 27 passed; not applicable: frozen, macros,
   rebuilt, levels, goals, faults, record

Figures: setup +0.014 ns (ss), hold +0.009 ns (ff), 6.43 mW on the
sustained workload, static drop 0.006% with the supplies taken at the
partition's own met4 pins, clock skew 0.199 ns, clock slew 112 ps. The
drop leaves out the top's grid, which the top's run counts.

Mutants at the partition: 26 of 30 and 19 of 20 caught. The survivors are
``u_sweep.cap_valid`` stuck at 1, ``map_last_q`` never reset, one majority
term inverted and one mask bit stuck at 0 in lane 1. The bench catches the
same kinds of fault at other places (``tb/README.rst``), and the bars are
met; each survivor is a place for a better test.
