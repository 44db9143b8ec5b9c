R16: the top's clock-pin slew, data slew and hold margin
========================================================

The partition of R14 and the top of R15 again from its floorplan, with
three changes to the top's ECO stage for the misses of R15's sign-off:

- A delay cell that the ECO puts in front of clock pins must keep them
  within 0.20 ns of slew at ss, and it may now be a clkbuf_4 or clkbuf_8.
  The leaves that had taken a clkbuf_1 or clkbuf_2 for up to 15 registers
  now take a clkbuf_8.
- The last slew step widens the drivers of every pin within 10% of the
  0.75 ns limit, since sign-off's extraction read 8% more than the flow's
  on a long net. A first try also gave the stage's design-rule repair the
  10% margin. Its added buffers cost the memory address paths 0.3 ns, and
  the results group read 79.2% in flat timing against its budget of 76%,
  so the margin stays on the last step alone.
- Hold is repaired to 50 ps instead of 10 ps. Sign-off read 30 ps less
  than the flow on a memory address pin behind a clock delay cell.

A clean ``make signoff`` of these changes (commit ``60708fa``) reproduced
the layouts exactly and passed every project check, and the partition
passed sign-off. The top passed 29 checks, hold at +0.096 ns and DRC and
LVS among them, and failed on data slew at two partition pins:

::

   FAIL  electrical   17 of 19 items passed, 225 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_quadrant1/test_mode 0.7669 ns (at most 0.75), u_quadrant0/test_mode 0.7663 ns (at most 0.75)
   figures: ... power_mw=166.98 period_ns=9.259 setup_slack_ns=0.37905 hold_slack_ns=0.095978 ...
   SIGNOFF FAIL kedougou_trf (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The net runs 1.4 mm from a buf_12 to the northwest pair. The flow had
read 0.29 ns there, because the layout steps hold ``test_mode`` low by case
analysis, and a net held constant has no slew to propagate. The ECO's last
slew step now lifts that case analysis while it looks. A pin within 10% of
the limit whose driver is already a buf_12, buf_16, inv_12 or inv_16 gets
a buf_8 halfway along the wire. The flow then read 0.73 ns at both pins
and put in two repeaters, and three more on a memory address net.

Results
-------

=========================  ======  ======
Figure                     R15     R16
=========================  ======  ======
Top, setup after ECO       +0.355  +0.430
Top, hold after ECO        +0.041  +0.103
Flat setup, func ss        +0.250  +0.250
Flat hold, func ff         +0.041  +0.103
Flat setup, shift ss       +1.213  +1.212
Read-data hold, ff         +0.406  +0.427
=========================  ======  ======

The hold repair added about 490 cells. ``make flat-budgets`` passes in all four
contexts, with the results group at 71.5% against 76%:

::

   func   road_def  input      70.7%     80%    74%        0.5%      0%    -1%     0.706   0.131
   func   reset     input      21.9%     34%    26%        5.6%      0%     0%     2.730   0.836
   func   results   output     71.5%     76%    75%        2.2%      0%     0%     0.900   0.391
   BUDGETS PASS: version 2 holds in all four contexts

``make port-clocks`` passes: worst +0.238 ns at ss
(``u_distribute.map_data_a[114]`` against ``u_quadrant0``) and -0.099 ns
at ff.

Sign-off
--------

A clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``db9b998``
rebuilt both levels (the same layouts as this run), passed every project
check and recorded its figures in ``runs/signoff.csv``:

::

   SCAN SHIFT PASSED: 12 chains of kedougou_trf
   BUDGETS PASS: version 2 holds in all four contexts
   PASS worst u_distribute.map_data_a[114]$_DFFE_PP_/CLK +0.241 ns (top registers of u_quadrant0, limit 0.30)
   SIGNOFF PASS trf_quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   FAIL  antenna      0 of 1 items passed, 183 s
           fail nets: 1 nets break an antenna rule: eco_repeater123391 on met4 at antload18/A (ratio 3343.15, at most 3312.80)
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  drc          3 of 3 items passed, 1871 s
   figures: ... power_mw=166.98 period_ns=9.259 setup_slack_ns=0.3738 hold_slack_ns=0.095978 ...
   SIGNOFF FAIL kedougou_trf (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

The new repeater's wire to ``u_quadrant0``'s ``test_mode`` pin broke the
met4 antenna ratio by 1%, which the flow's own check passed. The ECO now
repairs antennas with the margin of global routing after it has put in
repeaters (R17).
