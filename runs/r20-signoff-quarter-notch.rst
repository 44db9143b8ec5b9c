R20: clean sign-off of the quarter notch
========================================

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``ef32efa`` in a
fresh checkout and build folder. It rebuilt both levels from the RTL; the
top's layout came out identical to candidate C of R19 (same DEF, byte for
byte).

Every project check passed: scan shift through all 12 chains, the
four-state simulation, flat timing, budgets v2 in all four contexts,
port-register clocks, read-data hold, the partition check, the floorplan
check and the corridor counts, each self-test failing as it must. The
partition passed sign-off (28 checks). The top passed 29 of 30 checks and
failed one:

::

   FAIL  clocks       14 of 16 items passed, 350 s
           fail slew/func/tt_025C_1v80: 157.37 ps (at most 150), u_merge.hit_q[136]$_DFFE_PP_/CLK; 2 of 2830 pins over
           fail slew/shift/tt_025C_1v80: 157.37 ps (at most 150), u_merge.hit_q[136]$_DFFE_PP_/CLK; 2 of 2830 pins over
   PASS  ir           2 of 2 items passed, 665 s
   PASS  lvs          11 of 11 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 2213 s
   SIGNOFF FAIL kedougou_trf (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The two registers sit 124 um apart behind a ``clkbuf_2`` that the ECO's
boundary clock step put between them, and the router took the net on met1.
The step chose the cell on estimated wires, which price clock nets as
met3 (0.157 against 0.893 ohm/um). A tighter slew bound (0.18 instead of
0.20 ns) chose the same cell, since its estimate was below both. The step
now estimates these nets as met1 (commit ``384087c``). On the rebuilt top,
``signoff run --only clocks`` passes 16 of 16, and flat timing, the budgets,
the port clocks, the read-data hold and the corridors are unchanged.

=====================  ===========  ===========  ===========
Figure (sign-off)      Partition    Top, R18     Top, R20
=====================  ===========  ===========  ===========
Setup slack (ns)       +0.056       +0.374       +0.159
Hold slack (ns)        +0.070       +0.096       +0.105
Power (mW)             6.31         167.0        167.7
Static IR drop         0.008%       0.51%        0.43%
Die area (um2)         280,338      7,828,670    10,170,100
Wire length (mm)       0.885        4.58         4.79
=====================  ===========  ===========  ===========

The record was not committed, since the top failed; the clean sign-off of
the fixed commit is R21.
