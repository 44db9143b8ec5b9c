R13: clocks at the partition boundaries
=======================================

The top of R10 again from its routed database (``droute``), through the ECO
stage and finish, with the routed partition of R06 (first budget version).
The ECO stage now starts by delaying early clock pins at the partitions'
boundaries. This layout was then timed flat, and its figures set the second
budget version (R14).

Cause
-----

``make port-clocks`` holds every register and memory clock pin on a path
across a partition's boundary to the mean clock arrival at that partition's
registers. That mean is what the partition's budgets count from. The limits
are 0.30 ns for registers and 0.50 ns for memories, the rule that sign-off
applies within each level. On the layouts of R12 it failed at ss:

::

   miss -0.590 u_quadrant2 memory clock pins u_road_ram_q2_l0.u_sram/clk1
   miss -0.534 u_quadrant2 top registers u_distribute.map_slot[4]$_DFF_PP0_/CLK
   miss -0.510 u_quadrant3 memory clock pins u_road_ram_q3_l0.u_sram/clk1
   miss -0.448 u_quadrant3 top registers u_distribute.map_slot[6]$_DFF_PP0_/CLK

The tree was balanced on estimated wires, which price the clock as met3.
The long branches to the memories are routed on met4 and met5 and come out
faster. The two ``map_slot`` registers sit on a leaf near the root. An early
memory clock also moves the earliest ``road_def`` data ahead of the clock
edge that the budget assumes.

Fix
---

The ECO stage of the top measures each memory clock pin and each top
register on a partition's port path on the extracted wires. Any that lies
ahead of its aim by more than its tolerance gets a delay cell in front of
its clock pin: 0.03 ns for memories and 0.20 ns for registers. The aim is
the partition's mean register arrival from its timing view, and for
memories no later than the top's registers. The cell is chosen by the delay
that it adds on estimated wires against the extracted gap, and an early
result counts twice as much as a late one. 18 memory pins and 5 registers
got a cell. Four memory pins were left 0.03 to 0.06 ns early, because every
cell would have made them later by more. The stage then routes the 43
changed nets before its timing rounds.

Results
-------

Largest deviation from the partition's mean register arrival in ns (the
check's midway arrivals):

=============  ========  ========  ========  ========
Group          ss R12    ss R13    ff R12    ff R13
=============  ========  ========  ========  ========
Memory pins    -0.590    -0.136    -0.175    -0.073
Top registers  -0.534    -0.276    -0.151    -0.106
=============  ========  ========  ========  ========

``make port-clocks`` passes at both corners. The worst pin is
``u_distribute.map_data_b[29]`` at -0.276 ns, which was not delayed
because the ECO's late arrival put it under the 0.20 ns tolerance.

Flat timing and the top's own figures barely moved:

=========================  ======  ======
Figure                     R12     R13
=========================  ======  ======
Flat setup, func ss        +0.201  +0.201
Flat hold, func ff         +0.081  +0.080
Top ECO stage, setup       +0.343  +0.256
Top ECO stage, hold        +0.080  +0.080
=========================  ======  ======

The worst flat setup path lies inside every partition (lane 1's stage 1).

Port figures seen flat
----------------------

``make flat-budgets`` on this layout, against the first version. Seen is the
latest (max) and earliest (min) figure over the four contexts and both
corners, counted from the mean early or late clock arrival at the
instance's registers. Next is the second version's rule (plus 0.3 ns, minus
0.05 ns, whole percent):

::

   mode   group     dir     seen max  budget   next    seen min  budget   next     setup    hold
   func   road_def  input      76.3%     85%    80%        0.9%      0%     0%     0.606   0.121
   func   map       input      54.4%     70%    58%        4.0%      0%     0%     2.673   0.462
   func   reset     input      30.7%     50%    34%        8.9%      0%     0%     1.660   0.945
   func   scan_in   input      71.7%     50%    75%        4.4%      0%     0%     0.788   0.362
   func   results   output     72.8%     70%    76%        3.0%      0%     0%     0.615   0.333
   func   scan_out  output     70.9%     50%    75%        4.8%      0%     0%     0.613   0.567
   shift  road_def  input      56.1%     25%    57%        0.2%      0%     0%    15.976   0.121
   MISS func scan_in: 6.640 ns at u_quadrant1/scan_in[0] is later than the budget of 4.630 ns
   MISS func results: 6.736 ns at u_quadrant1/road_word[4] is later than the budget of 6.481 ns
   MISS func scan_out: 6.565 ns at u_quadrant3/scan_out[1] is later than the budget of 4.630 ns
   MISS shift road_def: 22.431 ns at u_quadrant3/road_def[88] is later than the budget of 10.000 ns
   BUDGETS FAIL: version 1 does not hold in every context

Tries that failed
-----------------

Three earlier second versions did not close the partition, and each was
dropped before the top was built on it:

- The first count took the figures from the midway clock arrival for both
  setup and hold. Since OCV then counts twice, ``road_def``'s earliest
  arrival read -2.3%, and the version set 80% and -4%. The partition missed
  setup by 0.937 ns at the ``road_def`` capture registers. Its hold repair
  needs about 0.4 ns there at ff, which is about 1.1 ns at ss, more than
  the window leaves.
- The same count on an early run of this ECO gave 83% and -2%. It missed
  setup by 0.24 ns, and the partition's ECO stage stopped on a placement
  check after its many hold cells.
- Counted from the early and late means with a hold margin of 0.1 ns, the
  version set 80% and -1%. It missed by 0.049 ns, with four hold buffers
  ahead of each ``road_def`` capture register.

The ``road_def`` capture register has one window for the data's latest and
earliest arrival. Every percent of early margin costs about 2.5 times its
length at ss, so the hold margin is now 0.05 ns, the hold uncertainty.
