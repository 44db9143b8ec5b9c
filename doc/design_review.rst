Design review
=============

The plan was reviewed twice before the RTL, from the requirements and the plan
alone. Each row gives the failing case, its severity, the fix now in the plan
or the reason for none, and the test or run that covers it. Bench runs are
named by their plusargs (``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A frame with a late eighth beat delays every later full-rate frame by 16
       cycles (53 against 40); a reset released in mid-frame shifts every later
       frame by some beats.
     - high
     - A frame is eight consecutive valid beats after an idle cycle; a broken or
       too-early frame is dropped whole and counted; after a reset the input
       stage waits for an idle cycle.
     - ``test=framing``, ``test=walk``, ``test=reset_clk``
   * - DR-2
     - Reading word 0 ahead either sweeps stale roads after a page change or
       collides with a register write in every idle cycle, so ``cfg_ack``
       never comes.
     - high
     - Nothing is read while idle; word 0 is addressed after ``map_last``; the
       page is latched at each partition's word-0 read; a write that meets a
       read waits one cycle.
     - ``test=collide``, ``test=masks``
   * - DR-3
     - Stage 2 would take the hit mask of a later road than the one that
       matched.
     - medium
     - Stage 2 registers, per lane and sector, the first matching seed with its
       own hit mask; the sector loop only chooses between lanes.
     - ``test=hitmask``, ``test=random``
   * - DR-4
     - The first floorplan sketch did not fit its quarter, its pin windows and
       corridors were over 60% of their tracks, and the lane-1 memories faced
       the wrong way.
     - high
     - Floorplan re-derived from the sizes (``floorplan.rst``): lane-1 memories
       in the southwest quarter, pin windows of a pair facing one corridor,
       corridors sized to at most 60% of their tracks.
     - Top placement and global route, ``runs/``
   * - DR-5
     - With ``road_def`` at 70% the long lane-1 paths fail their budget while
       the partition keeps time it does not need.
     - medium
     - First budgets by need (``road_def`` 85%, map inputs and outputs 70%),
       repeater chains on long read-data wires, memory clocks balanced to the
       partition registers.
     - Partition placement; flat timing (not yet run)
   * - DR-6
     - An asynchronously reset memory control register can move ``csb0`` or
       ``web0`` inside the setup window; a reset of one domain can clear held
       crossing data that the other still uses.
     - high
     - Memory control registers reset synchronously; held crossing data have no
       reset; the outcome of each handshake phase at either reset is
       specified.
     - ``test=reset_clk``, ``test=reset_cfg``, ``test=reset_min``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The memory's read data are valid only until the rising edge on which
       the capture register samples. With that register clocked 0.3 ns after
       the memory and 0.2 ns of wire, the data change 0.1 ns before the
       sample, while static timing from the falling edge reports half a
       period of margin.
     - high
     - Hold is also checked with read data invalid from the memory's rising
       clock edge; the layout's view of the memory carries that edge, so
       hold repair meets it.
     - ``make sram-hold`` (+0.370 ns at ff on the routed top, R08)
   * - R2-2
     - An asynchronously asserted reset changes ``road_word`` and the page
       inside the address setup window while ``csb1`` is still low.
     - high
     - Each domain's reset is asserted and released on clock edges
       (``trf_reset_sync``), so no memory pin changes between edges; the
       memory-facing registers are also reset synchronously.
     - ``test=reset_clk``, ``test=reset_min``
   * - R2-3
     - Swapping halves and taking the mask at ``map_last`` makes the last two
       roads of frame A use frame B's map and mask at the minimum spacing.
     - high
     - Each word carries its frame's half and mask through the lane stages.
     - ``test=masks``
   * - R2-4
     - A registered write decided against the current read reaches the memory
       together with the next read of the same word.
     - high
     - The controller compares with the read presented in the next cycle; an
       assertion at the memory pins checks every simulation.
     - ``test=collide``, ``test=workload``

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IM-1
     - After a ``cfg_clk`` reset the port could take a new request and
       overwrite its held address and data while the ``clk`` side still
       carried out the access begun before the reset.
     - high
     - No request is taken in reset; the reset's minimum length covers the
       longest access and its acknowledge.
     - ``test=resets``, ``test=reset_sweep``
   * - IM-2
     - After a ``clk`` reset the ``clk`` side repeats an access whose
       request is still high; its late acknowledge could be taken for that of
       the next request.
     - high
     - The ``cfg_clk`` side waits until the acknowledge reads low in two
       cycles running (state SETTLE) before it takes a request.
     - ``test=walk``, ``test=reset_sweep``
   * - IM-3
     - With twelve memories, a register read crossed up to 3 mm of the die in
       the half cycle after the memory's falling edge (-2.1 ns at placement).
     - medium
     - The read word is registered beside each memory and crosses in the
       next cycle.
     - Top placement (``runs/``)
   * - IM-4
     - The road_def capture window at the partition is about 0.05 ns wide at
       ff, narrower than one buffer at ss, so repair before routing cannot
       settle it.
     - medium
     - A scripted ECO on the routed database resizes and inserts delay
       cells; constraints are read after parasitics.
     - Partition sign-off (R06)
   * - IM-5
     - Two lanes gave 11,653 cells per partition against an estimate of
       22,000; the plan's floorplan and memory count assumed two lanes.
     - medium
     - Three lanes (16,970 cells), twelve memories, 16 cycles per frame and a
       latency limit of 32; model, cases, bench and floorplan moved with it.
     - R01, ``test=workload``
   * - IM-6
     - Routed on met3 to met5, the top's long clock branches came out faster
       than their estimate: memory clock pins up to 0.59 ns and two
       ``map_slot`` registers 0.53 ns ahead of their partition's registers
       at ss, against 0.50 and 0.30 ns. Data into ``road_def`` then change
       before the budget's earliest arrival.
     - medium
     - The top's ECO stage delays each such clock pin by a cell chosen on
       the extracted gap; worst 0.14 and 0.28 ns after routing.
     - R13, ``make port-clocks``
   * - IM-7
     - Flat timing of the first budget version: the partition's scan ports
       and results are needed outside later than their budgets allowed
       (up to 75% against 50% and 70%), and in shift mode ``road_def``
       arrives at 56% against 25%. Slack stayed positive only because the
       paths inside were short.
     - medium
     - Second budget version from the flat figures of R13.
     - R13, R14, ``make flat-budgets``
   * - IM-8
     - The layout steps hold ``test_mode`` low by case analysis, so its nets
       carry no slew in the flow, while sign-off checks them: 0.767 ns
       against 0.75 at two partition pins behind a buf_12 and 1.4 mm of
       wire.
     - low
     - The ECO's last slew step lifts the case analysis while it looks and
       puts repeaters halfway on such wires.
     - R16, the top's sign-off

Review of the three-lane plan
-----------------------------

The plan was reviewed again after the move to three lanes, from the
requirements and the revised plan alone.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV2-1
     - The interface took a request 4 cycles after ``cfg_ack`` fell, but the
       acknowledge needs 5 or 6 edges to read low twice, so the write bound,
       counted from the stated edge, failed by up to 2 cycles of ``clk``.
     - medium
     - The interface states the taking edge as the state graph gives it (the
       fifth or sixth edge, the fifth after ``cfg_rst_n``); the write bound
       counts from it.
     - ``test=collisions`` (aimed writes check the taking edge)
   * - RV2-2
     - A domain runs for up to 3 edges after its reset pin falls, so an access
       completed there is acknowledged, and a register write so completed is
       then cleared; the interface promised no acknowledge after the pin fell.
     - medium
     - The interface defines "in reset" from the third edge after the pin
       falls and states both outcomes.
     - ``test=reset_sweep``
   * - RV2-3
     - From a random power-up state the memory-control registers hold random
       values until the reset reaches them, and can write the memories; a
       track beat due in the first edges after ``rst_n`` falls still leaves.
     - low
     - Memory contents are undefined after power-up; the interface states the
       edges in which outputs still run.
     - ``test=resets`` (random start, own runs)
   * - RV2-4
     - The plan built memory clocks early to meet read-data hold from the
       rising edge, which loses that hold; the new register-read capture
       beside each memory has almost no wire to cover it.
     - medium
     - The layout's memory view carries a zero-delay rising-edge arc, so hold
       repair counts from there; ``flow/common/sram_hold.tcl`` checks both
       capture points on the kit's view.
     - ``make sram-hold`` (found 0.248 ns misses on the first tree; passes
       with 0.370 ns on the routed top)
   * - RV2-5
     - The northwest east column beside ``q1_l0`` carries 33 track nets and 9
       port-0 nets on about 41 tracks (102%).
     - medium
     - None yet: listed; the routed top's congestion decides the fix.
     - Top detailed route
   * - RV2-6
     - Rows beyond the port-0 edges are 65 to 72 um, not the 80 um the plan
       said.
     - low
     - The floorplan note states 80 um of space, of which rows fill all but
       10 um.
     - ``scripts/floorplan_budget.py``
   * - RV2-7
     - Each memory's read word runs apart to the register file, so the bottom
       port-0 band carries about 149 nets (84% of its tracks), not 85.
     - low
     - None yet: listed; the routed count of that band (61%) is in R07.
     - ``scripts/corridor_nets.tcl``

Review of the quarter notch
---------------------------

The top floorplan was drawn again so that the notch is the box's northeast
quarter (``doc/floorplan.rst``). It was reviewed from the requirements, the
new floorplan section and the plan's budget section alone, before the
layout that followed (R19). Every figure of the box, the notch, the
quarters, the spacings, the word lengths and the track rates was
recomputed and reproduced.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The northwest candidate buses run about 1 mm further; at 0.4 to
       0.5 ns/mm the results group would reach 77 to 78% of the period
       against the second version's 76%, if its worst context were a
       northwest one. The same holds for ``rst_n``, ``scan_in`` and
       ``scan_out``, each set 0.3 ns above its R13 figure.
     - high
     - None needed: on the routed layout the worst results context is
       ``u_quadrant1`` at 68.2%, ``rst_n`` reaches 27.3% (34%), ``scan_in``
       65.0% (75%) and ``scan_out`` 69.8% (75%), so every functional window
       group is inside the second version in all four contexts.
     - R19, ``make flat-budgets``
   * - FP-2
     - The band under the notch is counted only inside the pin-channel cut.
       On its own, at 84.7 um, it has 114 tracks for 81 or more port-0 nets
       of the southeast row (71%).
     - medium
     - The band has a cut of its own and a height of its own
       (``southeast_band``, 200 um); the pin channel keeps at least 360 um.
     - ``make corridors`` (R19)
   * - FP-3
     - The model counts one read word for any number of memories, but each
       controller registers its own word and the OR is in the hub, so the
       corridor at the southwest top row carries 651 nets (64%), and the
       bottom band 113 (72%).
     - medium
     - The model counts a read word and a status group for each memory. The
       corridor is 540 um and the bottom band 140 um. This also closes RV2-7.
     - ``make corridors`` (R19)
   * - FP-4
     - The cut across the northwest arm was moved off the notch's line in
       candidate A instead of the traffic being fixed.
     - low
     - The line at the notch's line counts the port-0 pins of the lower row,
       whose guides start in the gcells on it. In R19 it is crossed by 896
       nets on 1,455 tracks (62%), of which 166 end at a lower-row memory;
       the other 730 take 50%. The cut through the middle of the lower row
       measures the same traffic without those pins (684, 47%).
     - R19, count at the notch's line
   * - FP-5
     - The drop estimate assumes a uniform load. With the partitions' load
       where they stand, the northwest straps fed from the west drop about
       12.5 mV and the southeast ones 9.7 mV, twice the note's figures.
     - low
     - None in the plan: both stay under the top's 21.6 mV. Sign-off measures
       the drop on the routed layout.
     - Sign-off ``ir``
   * - FP-6
     - The note said that the memories take about as much area as the
       partitions; they take 2.29 mm2 against 1.12.
     - low
     - Corrected.
     - ``doc/floorplan.rst``
   * - FP-7
     - By its own rule (R13 figure 72.8% plus 0.3 ns, rounded up) the results
       budget should be 77%, not 76%.
     - low
     - None: the R13 figure was 6.736 ns (72.75%), and 7.036 ns is 75.99% of
       the period, so 76% follows. The budget table rounds the figure.
     - R13 record

Review of the smallest box
--------------------------

The specification's limits hold the box to 8.0 mm2. The section of the
floorplan notes that derives the smallest box was reviewed from the
requirements, that section and the release outline alone, while the first
candidates of arrangement B were placed (R24). The review tried square
and oblong corners from about 1,330 to 1,950 um and found no complete
arrangement under 8.0 mm2 either, each attempt failing by tens of
micrometres on the south pin window, a word's length or the channel past
the northwest memories.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BX-1
     - The claim that memories placed on one side of a pair break the
       2,125 um word limit is false: a two by three block beside the pair,
       each column serving one partition, keeps every word under 1,967 um.
     - high
     - The claim is gone. The one-sided block is listed with the
       arrangements: the pair and block together are 2,156 x 1,417 um, no
       smaller than a column on each side.
     - Floorplan notes of release 1.1 (``d2eea7e``), section Smallest box
   * - BX-2
     - The stack of two memories and a window corridor (1,340 to 1,500 um)
       is no general bound: two memories and a 377 um corridor are
       1,346.7 um with the margin, inside a 1,404.1 um quarter, and a
       444.5 um corridor holds 540 nets.
     - medium
     - The stack now rests on measured traffic: candidate 4 routed 570
       nets through the corridor between its lane-0 memories, which need
       469 um at 60%, so the stack is 1,428.6 um.
     - R24, ``make corridors`` on candidate 4
   * - BX-3
     - The conclusion that no arrangement fits rested on four paper cases
       and on the two statements above.
     - high
     - The notes and the pending row say that no arrangement tried fits,
       not that none can. Arrangement B was placed and routed in four
       candidates.
     - R24, ``signoff/pending``
   * - BX-4
     - The column of three counted a fourth word channel: 1,344.5 um, not
       1,368.5 (1,424.5 with 80 um strips).
     - low
     - Corrected. With the 60 um gap between stacked memories, which
       candidate 4 keeps, the column is 1,436.5 um.
     - Floorplan notes
   * - BX-5
     - Row A's figures: 2.0 mm2 over 1,669.76 um leaves 1,197.8 um, not
       1,185; the southeast stack is 1,496 um from the core's edge, and
       1,487.9 um with the narrowest channel and band, where the release
       outline's text said 1,456.
     - low
     - Corrected in both places. The row still fails, 1,197.8 against
       1,487.9 um.
     - Floorplan notes
   * - BX-6
     - Row B gave a 2,400 um word that goes away when each block column
       serves one partition (about 1,970 um), and left out that a pair
       over a two by two block is 1,461.4 um, over the quarter's height.
     - low
     - Row B is judged by its candidates, whose words are at most
       2,058 um. The northwest pair stands partly below the notch's line,
       which the L allows west of the corner, so the height is the west
       half's and not the quarter's.
     - R24
   * - BX-7
     - The parts table put every partition pin on a long edge; the pin edge
       is the 528.54 um one, the shorter.
     - low
     - Corrected: the 528.54 um edge that faces north in R0.
     - Floorplan notes


Review of the banks outline
---------------------------

The floorplan section of the banks outline was reviewed from the
requirements and that section alone, while its candidates were placed
(R27). The review re-added every stack, checked the macros for overlap
and spacing, recomputed the track densities, the drop and the words, and
found the box, the notch, the pin edges, the channels between partitions
and the drop estimate as stated. The faults below changed the section and
the plan script before the last candidate and the release run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BK-1
     - The southeast bank's top channel was missing from the model. West
       of ``u_road_ram_q2_l2`` it carries both top-row memories' 64 words
       in 25.70 um, about 67 level tracks, so 96% at least.
     - high
     - The top row's words rise onto met5 over the row. The channel is
       modelled with the row beside it: 64 nets on 123 tracks (52%).
     - Cut ``southeast top channel``, ``make corridors`` in R27 and R29
   * - BK-2
     - The southeast word channel's 307 tracks could not be reproduced:
       at the bank's west edge the channel alone has about 205.
     - high
     - The count includes met5 over the two rows beside the channel, over
       which the words may run. The notes now give every cut's line and
       the stretches that it crosses.
     - Floorplan notes, section Corridors; R29 routed count
   * - BK-3
     - The northwest bank's port 0 was in no channel's line: the first
       line held 316 nets, the three channels' lines 243. Put on the west
       side it would take 99% of it, and the bank's clock, reset and scan
       were not counted at all.
     - high
     - The model puts the bank's port 0, clock, reset and scan on the east
       side, towards the register file (216 nets, 60%). The pair moved
       3 um further west and the channel inside it came down to 14.72 um.
     - R27 candidate 12 and R29, ``make corridors``
   * - BK-4
     - The top-row words were measured edge to edge, the northwest ones
       along channel middles. Along the top channel's middle they came to
       2,141.5 and 2,138.2 um, over 2,125.
     - medium
     - Every route is measured along its channels' middles, and the
       southeast bank moved 30 um west: 2,112 and 2,108 um.
     - Floorplan script; ``make flat-budgets`` in R29 (road words against
       80%)
   * - BK-5
     - The merge is not within 600 um of every window: about 1.08 mm from
       u_quadrant2's and 0.88 mm from u_quadrant0's, on paths that the
       second budget version times.
     - medium
     - The notes give the distances. The candidate outputs' group is held
       to the version's 76% by flat timing.
     - ``make flat-budgets`` in R27 and R29
   * - BK-6
     - No port-0 edge has 80 um of rows: rows end 10 um short of a macro,
       so the strips hold 72.3 to 72.7 um of rows, and a shared strip
       serves two controllers.
     - low
     - None. The rule, as in release 1.0, is 80 um to the next macro or
       edge, and the notes now say so. The controllers fit and their
       read data meet timing in every candidate that was routed.
     - R27 candidates 4 to 12, flat timing in R29
   * - BK-7
     - The ``q1`` and ``q3`` columns stand on odd multiples of 0.46 um, half
       a met4 pitch off the 0.92 um grid of the partitions, so their dout1
       pins may miss the met4 tracks.
     - low
     - None. Release 1.0 had a memory on such a place and routed clean,
       and every banks candidate that was routed had no router violation.
     - Router DRC in R27 and R29; DRC and LVS in R29
   * - BK-8
     - Two lines could not be checked: over the northwest pair only met5
       counts (156 tracks across 530.40 um), and the line east of the
       southeast pair counts hub nets that never cross it.
     - low
     - The line over the pair runs through its back channel and the
       memory above, not over the pair, and the notes say so. The line east
       of the southeast pair crosses the hub's rows, and the notes say
       that its routed count includes their own nets.
     - Floorplan notes, section Corridors
   * - BK-9
     - The far corner of the northwest bank is about 4.3 mm from the clock
       pin, not 3.7 mm.
     - low
     - Corrected. The port clocks are checked on the routed layout.
     - ``make port-clocks`` in R29

Review of the road memory's clocking
------------------------------------

Run R30 found that the road memory does not read at 9.259 ns at ss, and
proposed a change: port 1 of each memory on a shaped copy of ``clk`` with
a high phase of about a third of the period, the road word captured in a
register beside the memory and forwarded a cycle later, and port 0 on
``clk`` divided by two. The proposal was reviewed from the requirements,
the plan, the specification and the figures of R30, with the RTL at hand
for cases. The review found the latency (31 cycles against 32) and the
area as stated. The change was built beside release 1.2 (runs R31 to
R34) and is release 1.3 (run R35). Each row says what shows its fix, and
a row that no test or run shows stays open.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - The capture beside the memory bounds the high phase d, not the
       5.3 ns low phase. The word reaches 50% d + 4.99 ns after the shaped
       rising edge at ss, so the capture's slack (uncertainty, setup,
       wire, 5% derate) is +0.40 ns at d = 3.0 ns, +0.08 at 3.3 and
       -0.61 at 3.96, the largest d that the 5.3 ns rule admits. No bench
       ran a high phase of 3.0 to 3.3 ns with the matching low phase.
     - high
     - Hold d at or under about 3.4 ns at ss by the capture inequality,
       and run the period bench at the chosen duty cycle before taking
       the read time from it.
     - Extracted high phase 2.94 to 3.03 ns at ss (R31). The design bench
       reads at 2.93 ns and at 85% and 70% of it at ss (R32). Capture setup
       at ss on the ss view, 10% derate: +0.80 ns (R31). Release run
       R35, signed off at both levels on the three views: high phase 2.96
       to 3.05 ns at ss, capture setup +0.46 ns at ss. Closed.
   * - MC-2
     - Delay cells speed up across the corners more than the memory does:
       dlygate4sd3 takes 0.52 of its ss delay at tt and 0.36 at ff, the
       memory's self-timed events 0.63 to 0.74 at tt. A chain that gives
       d = 3.0 ns at ss gives
       1.56 ns at tt, under the scaled need of 1.63, and 1.05 ns at ff,
       where the need was never measured.
     - high
     - Finish the ff period bench and run the phase benches at tt and ff.
       Build the chain from inverters or clkdlybuf4s50, and set d near the
       top of the MC-1 window. If ff needs more than about 1.4 ns, the
       scheme must be replaced.
     - The design bench at tt (1.68 ns) and ff (1.12 ns) reads at the
       nominal phase and at 85% and 70% of it (R32). Extracted high phase
       1.67 to 1.72 ns at tt and 1.10 to 1.14 ns at ff
       (``make memory-clock-edges``, R31). Closed.
   * - MC-3
     - On clk/2, port 0 writes in the clk cycle after its own edge, which
       depends on the divider's phase. A write issued for word 5 in cycle
       5 of a sweep lands in cycle 8 with the port-1 read of word 5 in both
       phases, and the present hold (word w-1 in the issue cycle) misses
       it. The memory model flags a collision only on one edge, so the
       testbench would pass.
     - high
     - One phase register for the divider, reset with the controllers;
       issue only before a divider edge; hold on word w-2 (and the word-0
       and word-1 cases at ``map_last``); the model's and the wrapper's
       collision rule to match.
     - ``test=collisions`` at both levels, with the memory model's
       two-cycle collision window and the wrapper's assertion on both
       edges. Closed.
   * - MC-4
     - A register read on clk/2 returns its word one or two cycles after
       ``trf_mem_ctrl`` captures it, and the write bound grows from 7 to
       10 cycles against the 8 that the interface notes give.
     - medium
     - Capture from the phase register and hold busy until then. The
       interface notes give 10 cycles, and the collision test's leads
       widen to match.
     - ``test=registers`` and ``test=collisions``. The write is latched 1
       to 4 cycles and ``read_valid`` rises 4 to 5 cycles after the access
       starts (simulator probe); the Interface note gives 10 cycles.
       Closed.
   * - MC-5
     - The change is not top-only: with the partition as released, every
       road would be evaluated with its lane's previous word, roads 0 to 2
       with word 15 of the previous sweep.
     - medium
     - Add a stage for the valid and tags in ``trf_sweep`` and the lane
       enable, harden the partition again and redo flat timing. The
       interface notes move ``cand_valid``, the ``SECTOR_MASK`` sample and
       the first track beat by one cycle.
     - Every bench run measures a latency of 31 cycles at both levels.
       Closed.
   * - MC-6
     - Propagated through the shaping gate, clk1's late fall is clk's own
       fall, a false -1.41 ns on all 384 capture bits; a generated clock
       with a fixed edge shift hides the ff high phase; without a
       generated clock at the divider, 504 port-0 pins are unclocked.
     - medium
     - A divide-by-two generated clock at the divider in every mode; the
       shaped clock's fall per corner from the chain's extracted delay,
       with the high phase checked from propagated arrivals by a script
       of the project's own.
     - ``make memory-clock-edges``: every edge at the 24 memory clock pins
       within 1 ps of the circuit's at ss, tt and ff; its self-test fails on
       a 0.5 ns shift and on edges 1, 2, 3 (R31). Closed.
   * - MC-7
     - An asynchronous reset of the divider can cut a high phase to under
       1 ns at ff and about 2 ns at ss (4.0 ns needed), and in test mode to
       any width. A synchronous one without aligned issue drops a write
       already issued.
     - medium
     - A synchronous reset of the divider to low from the phase register,
       with the aligned issue of MC-3, so that every issued write
       completes.
     - ``test=resets`` and ``test=reset_sweep`` at both levels. Closed.
   * - MC-8
     - The view has only a falling-edge read arc, so the capture
       register's hold at ff reads 3 ns or more of margin, while the real
       limit is the return to zero after the capture edge (4.0 ns at ss,
       2.5 ns at tt, not measured at ff).
     - low
     - Measure the return to zero at ff and give it as a rising-edge arc
       in the characterized views.
     - The views carry the return to zero as a rising-edge arc at each
       corner (R32), and every capture register meets hold on them at
       every corner (R31, sign-off's slack group). Release run R35, signed
       off on the views: capture hold +0.44 ns at ff (``make sram-hold``).
       Closed.

Testbench changes for the memory's clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of release 1.3 (``tb/``) follows the specification where the
change moves it, and in nothing else. No check was
removed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure or model
     - Before, after
     - Reason
   * - ``LATENCY``, the first track beat after the last input beat
     - 30, 31 cycles
     - The word is captured beside the memory and crosses to the partition
       in the next cycle (MC-5), within the limit of 32.
   * - ``SECTOR_MASK_CYCLE``, the cycle whose ``SECTOR_MASK`` a frame uses
     - 25, 26
     - The candidates reach the top one cycle later.
   * - ``WRITE_LIMIT``, the last cycle in which a register write may take
       effect
     - 8, 10 cycles
     - Port 0 runs on ``clk`` divided by two, so a write waits for the
       divider's slot and takes two cycles (MC-4).
   * - Memory model collision rule (``tb/sram_model.v``)
     - one edge, the write's two-cycle access
     - A port-1 read latched on the write's edge or on the next edge of
       port 1 now returns undefined data, as a read overlapping the write does
       on the memory (MC-3). The model now flags more reads, never fewer.
   * - Aimed writes of the collision run
     - fifth, sixth ``cfg_clk`` edge after ``cfg_ack`` fell; words 0 and
       one later word, and 96 more writes to words 0 to 3
     - The port may take a request at the fifth edge or only at the
       sixth, and 29 of 492 aims landed one edge late. Port 0 takes a
       write every other cycle, so the writes around ``map_last`` are aimed
       from even and odd request cycles, and they reach the slots where
       the two-cycle access meets the sweep's first reads (IM-13). No check
       was removed, and words 1 to 3 are read back.

Review of the change as built
-----------------------------

The RTL, constraints, memory model and plan of the change were reviewed
with R31's first layout and the first ss results of the characterization
at hand. The review ran the bench, directed simulations of the sweep,
controller and wrapper with the memory model (3,000 writes a seed against
sweeps at the minimum spacing and with gaps, and about 900 synchronous
resets at random points of an access), and small OpenSTA netlists of the
shaping chain at the three corners. These found the collision hold, the
resets, the register-port bounds and the timer's view of the shaped clock
sound. The rows below are the faults that it showed, with those found
while the change was built.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - Capture setup at ss holds only with a light load on ``dout1``. On
       the ss view the slack crosses zero near 9 fF of load, and R31's
       first layout loaded the pins with a median of 7.7 fF and up to
       62 fF (``u_road_ram_q3_l2``), behind up to 24 repair buffers.
     - high
     - Each capture register stands at its own ``dout1`` pin, its net is
       kept from repair, and the 32 registers of a memory are clocked
       0.80 ns after its shaper's input at ss.
     - R31: capture setup at ss on the ss view from -0.49 to +0.80 ns
       (10% derate).
   * - RV-2
     - The memory's own ``dout`` rise, 1.3 to 1.8 ns at ss, breaks the
       SDC's 0.75 ns limit on all 768 read-data nets, and the capture
       flop's 1.5 ns limit from about 15 fF.
     - medium
     - The paths that the port clocks launch are held to the flop's
       1.5 ns, and every read-data pin drives one flop or gate beside it.
     - R31: 1,552 slew misses on the ss view to none (worst ``dout0``
       1.47 ns).
   * - IM-9
     - On the ss view the register read missed setup at ``read_word`` by
       2.07 ns: its flops stood away from the ``dout0`` pins.
     - high
     - Each ``read_word`` flop and the gate that holds its word stand at
       their own ``dout0`` pin.
     - R31: +1.66 ns at ss on the ss view.
   * - IM-10
     - The layout's tt and ff timing still read the kit's view of the
       memory, whose ``dout0`` returns to zero at once: hold at
       ``read_word`` missed by 0.09 ns at ff (358 endpoints).
     - medium
     - Time every corner on the characterized views (``SRAM_VIEW=char``),
       whose return to zero on port 0 is 2.1 ns after the rise at ff.
     - R31: hold +0.097 ns over all corners on the views (sign-off's slack
       group).
   * - IM-11
     - The SDC now limits clock paths by ``set_max_transition
       -clock_path``, which asks for the project's own measurement of the
       slew at every clock-tree pin at each corner and mode.
     - medium
     - That check, failing ``make signoff`` where a pin is over.
     - ``make clock-slew``: every pin of the 26 clocks' trees in the
       assembly timed flat, both modes at ss and ff, worst 0.358 ns at ss
       against 0.75 (R33). Its self-test fails on a loaded ``clk0`` net
       and on a lowered ``cfg_clk`` limit, naming the pins. Closed.
   * - IM-12
     - ``make port-clocks`` at ss: three ``clk1`` pins stand 0.51 to
       0.53 ns ahead of their partition's registers, against 0.50 ns.
     - low
     - Aim the shaped rise nearer the partition's mean, or give the
       capture registers' own aim to the memory clock pins, with the
       port-1 address setup (+1.39 ns) as the margin.
     - The ECO holds each shaped rise to 0.25 ns ahead of its partition's
       registers. ``make port-clocks``: memory clock pins at most 0.388 ns
       ahead at ss and 0.122 ns at ff (R33). Closed.
   * - IM-13
     - A mutant that holds a write after every ``map_last`` whatever its
       word (``word <= 1`` stuck at 1) survives: the extra slot stays
       inside the write bound.
     - low
     - A test that aims a write so that the extra slot would take it past
       10 cycles, or past a second hold.
     - The collision run aims ``ROAD_LANE`` writes at words 0 to 3 with
       leads of word + 2 to word + 5, each from an even and an odd request
       cycle, so that every controller gets a write to word 2 or 3 in the
       slot right after ``map_last``. The mutant holds it there and again
       at the next slot, when the sweep presents word 1, and the
       controller's assertion stops the run in each of the 12 controllers
       (3 before). At the pins the mutant stays inside the specification
       (writes performed within 9 of 10 cycles, ``cfg_ack`` within 7 of
       12), so sign-off's mutation check, whose netlists carry no
       assertions, still counts it as a survivor. Open: listed.
   * - IM-14
     - On the characterized views the reset branch to the partitions
       misses setup at ss by 0.86 ns: the ECO clocks the top's reset
       synchronizer with the partitions' port registers, whose mean the
       deeper tree moved from about 5.3 to 6.2 ns.
     - medium
     - Clock the reset synchronizer early rather than at the partitions'
       mean.
     - The clock tree stage clocks the synchronizer's last register from
       further up the tree where the branch's slack is under 0.40 ns, and
       the ECO no longer aims it. Setup on the branch is met at every
       corner in sign-off's slack group and in flat timing (R33). Closed.
   * - IM-15
     - The routed netlists' simulation raced: 259 hold and clock delay
       cells of the layout were of the two types that the simulation
       models give delays for the shapers.
     - high
     - Those two cell types serve the shapers alone (``DONT_USE`` and the
       tree's delay-cell lists).
     - R31: gate-level simulation 24 of 24 runs at both levels.
   * - IM-16
     - Sign-off's antenna check: ``test_mode``'s met5 wire to three
       partitions reads 5,414 against 3,487, where the flow read 3,134,
       because the layout's copy of the partition's abstract gave the pin
       a gate area that sign-off does not count.
     - medium
     - The copy gives no gate area to an input that the abstract leaves
       without one.
     - R33: sign-off's antenna check passes. Closed.
   * - IM-17
     - Sign-off's clocks group: the scan chains started or ended on a
       divider, a capture register or a register-read flop, which the
       scan ports make port registers (a divider 1.38 ns from the mean at
       ss), and one clock buffer for a memory's 32 capture registers left
       their clock pins at 183 ps at tt, against 150 ps.
     - medium
     - The stitch keeps those registers, and the memory controllers'
       (a chain that began on one stood 0.53 ns early), from the ends of a
       chain, and each memory's capture registers get two clock buffers of
       16.
     - R33's fifth build: the clocks group passes (16 of 16). Closed.
   * - IM-18
     - The router's count across the corridors: four or five cuts at 62
       to 70% of their tracks against the plan's 60%, moving from build to
       build. The southeast bank's top-row
       road words come down the northwest pair's east side, and the
       memory wrappers' scan, clock and control nets are not in the
       plan's count.
     - medium
     - The top row's words pass a box of repeaters each between the pair
       and the bank. The channel inside the northwest pair widens to
       21.16 um and carries both partitions' port-1 addresses in the
       model, the band's east end beyond the southeast bank's traffic line
       holds no logic, and the southeast top channel widens to 35.32 um.
     - R34: every cut at or under 60% routed, worst 59%; the same in the
       release run (R35). Closed.
   * - IM-19
     - Sign-off's electrical group on R33's fifth build: two pins of one
       net read 0.762 ns of slew at ss, against 0.75.
     - low
     - The pin is behind a hold delay cell, which the ECO's slew rounds
       passed over. Such a pin now gets a repeater halfway.
     - R33's sixth build: the electrical group passes. Closed.
   * - IM-20
     - The cell census on R34's eighth build: the ECO's slew repair put two
       ``buf_8`` repeaters between a capture delay cell and its two capture
       clock buffers, whose inputs one delay cell ahead of both left at
       0.45 to 0.56 ns at placement for every size and 0.7 ns once routed.
     - medium
     - A delay cell beside each capture clock buffer, of a size whose slew
       there is within the delay cells' 0.20 ns at ss.
     - R34: ``clkdlybuf4s50_2`` at 0.078 ns, capture skew 0.78 to 0.89 ns
       against 0.80, the census passes; capture setup at ss +0.46 ns.
       Closed.
   * - IM-21
     - The ECO's boundary clock step stopped on DPL-0033: a locked tie cell
       against a new clock buffer kept its padding only by failing the
       placement check.
     - low
     - The ECO's legalization leaves tie cells free.
     - R34: the legalizer moved the tie cell by 2.76 um and the ECO
       completed. Closed.
