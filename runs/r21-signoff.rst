R21: sign-off of the quarter notch
==================================

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``cf20f8e`` in a
fresh checkout and build folder, with the clock delay cells of the top's ECO
chosen on met1 wires (R20). It rebuilt both levels from the RTL to GDS.
``runs/signoff.csv`` is this run's record.

Every project check passed: scan shift through all 12 chains and both
chains of the partition, the four-state simulation of the RTL and the
netlists, flat timing in both modes at ss and ff, the second budget version
in all four contexts, the port-register clocks, the read-data hold, the
partition check, the floorplan check and the corridor counts. Each
self-test failed as it must (version 1 of the budgets, 1 ns of hold
uncertainty, a delayed partition clock, two faulty scan netlists, an RTL
without a reset).

::

   SIGNOFF PASS trf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 454 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  lvs          11 of 11 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ===========  ===========  ===========
Figure (sign-off)      Partition    Top, R18     Top, R21
=====================  ===========  ===========  ===========
Setup slack (ns)       +0.056       +0.374       +0.159
Hold slack (ns)        +0.070       +0.096       +0.105
Power (mW)             6.31         167.0        167.7
Static IR drop         0.008%       0.51%        0.43%
Cells after routing    18,539       30,716       30,793
Wire length (mm)       0.885        4.58         4.79
Lines, branches        100%, 100%   97.7%,       97.7%,
                                    95.9%        95.9%
Mutants (control)      93% (95%)    --           --
=====================  ===========  ===========  ===========

The top's setup slack is 0.215 ns lower than on the earlier floorplan. Its
worst path is u_quadrant2's lane-2 word, from ``u_road_ram_q2_l2`` in the
southwest to ``road_def[75]`` (1,474 um planned), timed against the
partition view whose setup arc asks for the 80% budget. The IR drop is
lower; the northwest quarter, fed from the west alone, is 373 um narrower
than the earlier arm.

Flat timing
-----------

The flat slack of each budget group on the final layout beside R14's, the
worst of the four contexts and both corners, in ns:

============  ======  =======  ===========  ===========  =================
Group         Mode    Second   Setup, R14   Setup, R21   Hold, R21
============  ======  =======  ===========  ===========  =================
``road_def``  func    80%      +0.470       +0.516       +0.123
map, mask     func    58%      +2.689       +2.954       +0.471
``rst_n``     func    34%      +0.042       +2.177       +0.922
``scan_in``   func    75%      +0.903       +1.235       +0.259
results       func    76%      +0.407       +0.968       +0.364
``scan_out``  func    75%      +0.456       +0.757       +0.596
``road_def``  shift   57%      +15.840      +15.887      +0.123
map, mask     shift   14%      +33.430      +33.695      +0.471
``scan_in``   shift   31%      +26.274      +26.606      +0.259
results       shift   18%      +31.148      +31.709      +0.364
``scan_out``  shift   31%      +25.827      +26.128      +0.596
============  ======  =======  ===========  ===========  =================

The latest figures of the four contexts against the second version:
``road_def`` 73.3% (80%), map 45.7% (58%), ``rst_n`` 27.3% (34%),
``scan_in`` 65.0% (75%), results 68.2% (76%), ``scan_out`` 69.8% (75%). The
earliest ``road_def`` arrives 0.2% after the clock edge. The whole assembly:

::

   flat func slow setup 0.250 tns 0.000 hold 0.328
   flat func fast setup 2.699 tns 0.000 hold 0.103
   flat shift slow setup 1.776 tns 0.000 hold 0.328
   flat shift fast setup 6.952 tns 0.000 hold 0.103
   BUDGETS PASS: version 2 holds in all four contexts
   PASS worst u_merge.stage_q[0]$_DFF_PP0_/CLK -0.246 ns (top registers of u_quadrant2, limit 0.30)
   PASS worst u_regfile.sl_mask[1]$_DFFE_PP0P_/CLK -0.097 ns (top registers of u_quadrant2, limit 0.30)
   worst 0.447 over 768 paths, u_road_ram_q1_l0.u_sram/dout1[29] -> u_quadrant1/road_def[29]

Nothing failed and nothing was skipped. The memories' timing rests on the
kit's typical-only view with 10% derate and on the project's zero-delay
rising-edge read arc, so the figures that involve them are estimates.
