R04: partition at three lanes, floorplan to GDS
===============================================

The partition at three lanes (16,970 cells after synthesis, commit
``b249b61``), sized at 60% with scan flops counted: core 519.34 x 519.52 um,
die 528.54 x 530.40 um, 403 signal pins on the north edge. The outline is now
frozen for the top.

=========  =======  ======  ======  =========  ====  =======
Stage      Slack    TNS     Hold    Overflow   DRC   Cells
=========  =======  ======  ======  =========  ====  =======
floorplan  --       --      --      --         --    16,970
place      -0.125   -0.235  --      --         --    18,243
cts        +0.002   0       +0.002  --         --    18,628
groute     -0.011   -0.034  +0.001  0          --    18,750
droute     +0.014   0       -0.012  --         0     18,830
final      +0.007   0       -0.009  --         --    18,830
=========  =======  ======  ======  =========  ====  =======

The whole run took 1.6 minutes on 8 threads. Placed WNS is within the 5%
window (-0.46 ns). Hold at ff ends 9 ps short on the routed database; the
hold margin of 0.1 ns was not reached everywhere by the repair, as in R02.
