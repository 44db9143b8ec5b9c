R14: both levels on the second budget version
=============================================

The partition rebuilt from synthesis on the second budget version (R13 sets
its figures; the plan's section on timing budgets gives the rule), and the
top rebuilt from synthesis on the new partition's views, with the boundary
clock step of R13 in its ECO stage.

Partition
---------

The partition closes with more margin than on the first version:

==========================  ==========  ==========
Figure (sign-off)           R09, first  R14, second
==========================  ==========  ==========
Setup, ss                   +0.014      +0.056
Hold, ff                    +0.009      +0.070
Cells after routing         19,047      18,539
Power                       6.43 mW     6.31 mW
==========================  ==========  ==========

``signoff run signoff/trf_quadrant.toml --record``: SIGNOFF PASS, 27
checks.

::

   figures: ... setup_slack_ns=0.056108 hold_slack_ns=0.069788 timed_endpoints=10932 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS trf_quadrant: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Flat timing
-----------

Each budget change with the flat slack of its group before (R13, first
version) and after (R14, second version), the worst of the four contexts and
both corners, in ns:

============  ======  =======  =======  ============  ===========
Group         Mode    First    Second   Setup before  Setup after
============  ======  =======  =======  ============  ===========
``road_def``  func    85%      80%      +0.606        +0.470
map, mask     func    70%      58%      +2.673        +2.689
``rst_n``     func    50%      34%      +1.660        +0.042
``scan_in``   func    50%      75%      +0.788        +0.903
results       func    70%      76%      +0.615        +0.407
``scan_out``  func    50%      75%      +0.613        +0.456
``road_def``  shift   25%      57%      +15.976       +15.840
map, mask     shift   25%      14%      +33.414       +33.430
``scan_in``   shift   25%      31%      +26.159       +26.274
results       shift   25%      18%      +31.356       +31.148
``scan_out``  shift   25%      31%      +25.984       +25.827
============  ======  =======  =======  ============  ===========

Hold of every group stays at +0.09 ns or more (``road_def`` +0.121 before,
+0.093 after). The whole assembly:

========  ======  ======  ======  ======
Mode      Setup   Setup   Hold    Hold
          ss R13  ss R14  ff R13  ff R14
========  ======  ======  ======  ======
func      +0.201  +0.042  +0.080  +0.053
shift     +0.635  +0.979  +0.080  +0.053
========  ======  ======  ======  ======

Shift mode first read -0.334 ns on R14. The top bounds its reset pins with
``set_max_delay -ignore_clock_latency``, which had one functional period
(9.259 ns) in both modes. In shift mode ``rst_n`` passes the synchronizer's
bypass straight into every partition, and flat timing counts the whole path
to the partition's registers (5.8 ns at the top and 3.5 ns inside) against
that bound. Timed by the partition's view, the same path looked 2 ns
shorter, because the view folds the partition's clock insertion into its
arc. The bound is now one period of ``clk`` in each mode (40 ns in shift),
which changes nothing in the layout steps.

What failed
-----------

``make flat-budgets`` fails on one group:

::

   func   reset     input      51.0%     34%    55%       13.3%      0%     0%     0.042   1.558
   MISS func reset: 4.724 ns at u_quadrant1/rst_n is later than the budget of 3.148 ns
   BUDGETS FAIL: version 2 does not hold in every context

The top's reset tree reaches the partitions 1.4 to 1.9 ns later than in R13
(45 to 51% against 29 to 31%), while the partition's own reset path grew
by only 0.16 ns (its setup arc at ``rst_n``, 1.69 ns on the first version
and 1.85 ns on the second). The top's layout is timed against the
partition's timing view, which asks only for what the partition's real
reset path needs, so nothing held the rebuilt top's slower reset tree to
the budget. Flat timing still meets (+0.042 ns), but the budget does not
hold, so a later change inside the partition could break the assembly. R15
binds the top to the budgets.

``make port-clocks`` passes (worst -0.267 ns at ss, -0.092 ns at ff), and
the read-data hold check gives +0.406 ns at ff.

Sign-off of the top
-------------------

``signoff run signoff/kedougou_trf.toml --record`` on this top, with the
reset bound of one period per mode, passed as a whole run. This was the
first whole run on a GDS with the memories' drawn layouts, so DRC and LVS
were checked together with everything else:

::

   PASS  slack        45 of 45 items passed, 190 s
   PASS  lvs          11 of 11 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=167.31 period_ns=9.259 setup_slack_ns=0.043372 hold_slack_ns=0.039927 ...
   SIGNOFF PASS kedougou_trf: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels therefore passed sign-off on R14. The design was not signed
off on it, because the budget check above failed.
