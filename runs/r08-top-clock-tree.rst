R08: top clock tree to plan
===========================

R07 routed the top globally on the flow's generic tree, which clocked the
memories up to 2.9 ns after their partition's pin, about 0.75 ns after the
partition's own registers, with 2.3 ns of skew over all sinks. This run
builds the tree described under Clocks in the plan and takes the top through
detailed routing, the ECO stage, finish and GDS. It starts from the RTL and
constraints of ``07583a6``, in which ``scan_en`` arrives with no input delay
in the layout steps.

The builder now works to a skew limit of 0.15 ns and reads the partition's
insertion delay from its timing view. Without the limit it spent skew on
timing and built paths 10 to 19 levels deep. The partitions' pins then come
about 2.2 ns ahead of the top's registers, so that their registers line up,
and the memory pins are checked against their aim one at a time. Most
already lay within 30 ps of it on the placement's wires.

Before and after, at ss:

===============================================  ==============  ================
Figure                                           R07 (generic)   R08
===============================================  ==============  ================
Tree latency over all sinks, placed wires        3.48 to 5.80    4.01 to 6.38
Depth of the clk tree                            10 to 19        9 to 17
Memory pins after their partition's pin          up to 2.9       1.7 to 2.5
Partition registers against the top's mean       not measured    -0.09 to 0.00
Memory pins against their partition's registers  about +0.75     -0.52 to +0.26
===============================================  ==============  ================

R08's last three rows are from extracted wires after the ECO stage.

Per stage, in the flow's layout mode (ss setup, ff hold, ns; area in um2):

=========  =======  =======  ======  =====  ======  =======
Stage      WNS      TNS      Hold    DRC    Cells   Area
=========  =======  =======  ======  =====  ======  =======
place      -0.098   -0.117   +0.047  --     30,317  270,946
cts        0        0        +0.100  --     28,974  271,170
groute     0        0        +0.106  --     30,834  292,247
droute     0        0        -0.006  0      31,199  293,428
eco        0        0        +0.081  0      31,364  294,018
final      0        0        +0.081  0      31,364  294,018
=========  =======  =======  ======  =====  ======  =======

Global routing leaves no gcell edge over its tracks. The ECO stage is
needed for hold: 5 endpoints missed it after extraction (worst -0.006 ns),
which its first round mended with 164 hold buffers. The final setup slack
is +0.462 ns.

Sign-off's antenna check, on the merged layout, found 18 partition inputs
over the limit (side-area ratios up to 2,792 against 400 on met3) where the
flow's check saw none. The partition's abstract gives most inputs their
gate area from met3 or met4 only, so the router ignored the gate on the top's
wires below that. The layout now reads a copy of the abstract with every
input's gate counted from the lowest layer. The antenna repair's repeaters
also left 56 pins over the 0.75 ns slew limit. A second repair of the
design rules after the antenna repair took that to 17. A slew margin of 30%
in both repairs on the global routes left 23 and 6,500 um2 more cells, and
was dropped: most of the rest are buffers that the timing repair adds after
the design rules are repaired. The detailed route repairs the antennas that
its routes break once more.

The tree is balanced on wires estimated from placement, and the long memory
branches come out faster once routed: 23 of 24 memory pins are early at ss.
A run with the clock estimated as met4 made the top's registers 0.44 ns later
than the partitions' once extracted, and was dropped.

Checks on the final layout:

=====================================  ========================================
Check                                  Result
=====================================  ========================================
Rising-edge read-data hold             +0.370 ns at ff, +0.524 ns at ss
Flat timing, func                      setup +0.201, hold +0.356 at ss;
                                       setup +2.819, hold +0.081 at ff
Flat timing, shift                     setup +0.642, hold +0.356 at ss;
                                       setup +6.447, hold +0.081 at ff
=====================================  ========================================
