R02: partition at two lanes, floorplan to GDS
=============================================

The first run of the layout stages, on the partition at two lanes (11,653
cells), before the lane count was settled. It showed that the stages work
end to end and how much the layout adds.

=========  =======  ======  ======  =========  ====  =======  ===========
Stage      Slack    TNS     Hold    Overflow   DRC   Cells    Utilization
=========  =======  ======  ======  =========  ====  =======  ===========
floorplan  --       --      --      --         --    11,653   59.8%
place      +0.196   0       --      --         --    12,537   61.7%
cts        +0.003   0       +0.013  --         --    12,842   64.4%
groute     -0.009   -0.014  +0.017  0          --    12,974   64.6%
droute     +0.009   0       +0.018  --         0     13,007   64.6%
=========  =======  ======  ======  =========  ====  =======  ===========

The tree has 197 buffers, 2.07 to 2.15 ns of insertion at ss and 74 ps of
skew. Hold repair added 112 buffers, 52 antenna diodes were placed at global
route.

Findings that changed the flow:

- At 70% of the period the partition's reset and test inputs missed by
  0.51 ns at placement, because the synchronous reset fans out to every
  memory-facing register. Their budget is 50%, which the top meets with its
  reset synchronizer beside the partitions' pins.
- The core is sized at 60% with every flop already counted at its scan
  twin's size. Sized on the raw netlist, the same block starts at 67% after
  the swap, and earlier blocks at that density did not route on met1 to met4.

The sign-off groups that could run (timing, layout, logic, decks) passed
except ``structure``, on the partition's unread ``test_mode`` input, which is
now listed with its reason.
