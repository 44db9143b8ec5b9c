Plan
====

kedougou-trf is the axial road finder of the drift-chamber Level-1 trigger. For
every frame it receives the 1,280-bit segment map of the five axial
superlayers (256 phi bins each), sweeps 48 curvature roads over it in four
quadrant partitions, and sends the eight highest-momentum tracks to the link
serializer. It is built in sky130 (sky130_fd_sc_hd) at 108 MHz as one
partition, ``trf_quadrant``, hardened once and placed four times, and a top,
``kedougou_trf``, that holds the twelve road memories and the hub logic.

This plan is the specification. What is visible at the pins, with every
number that verification needs, is in the Interface note;
this note explains how the block is built and why.

Sizes
-----

``LANES`` (``trf_pkg``) sets the size: each partition sweeps ``LANES`` roads
per cycle, so a frame takes ``WORDS = 48 / LANES`` cycles and the chip holds
``4 * LANES`` memories. Trial synthesis gave 7,449, 11,653 and 16,669 cells
for the partition at ``LANES`` = 1, 2 and 3 (``runs/``). The partition is
estimated at about 22,000 cells, so we build ``LANES = 3``, the nearest: 16
cycles per frame and twelve memories.

=========================  ==========  ========================================
Quantity                   Value       Derivation
=========================  ==========  ========================================
Seeds per partition        64          256 bins / 4 quadrants
Slice per partition        96 bins     64 seeds + 2 x 16 overlap
Slice buffer               2 x 425     85 reachable bins x 5 superlayers, two halves
Sectors per partition      8           8 seeds each
Candidates at the top      32          4 partitions x 8 sectors
Words per lane and frame   16          48 roads / 3 lanes
Road memories              12          4 partitions x 3 lanes
Latency                    31 cycles   limit 16 + 48/LANES = 32
=========================  ==========  ========================================

Data flow
---------

Cycle 0 is the cycle that holds a frame's last beat on ``seg_data``.

========  =====================================================================
Cycle     Step
========  =====================================================================
1         Input register at the west edge; the frame sequencer names the beat
2         Branch registers: one 160-bit map register per partition pair
          (quadrants 0 and 1, quadrants 2 and 3), ``map_valid`` and
          ``map_slot`` per partition, ``map_last`` broadcast
3         Partition input registers
4         Sweep sequencer presents word 0 (``road_read``, ``road_word``); the
          top adds the page and the memory latches the address at the end of
          the cycle
5         Memory read (port-1 clock high for about 2.9 ns at ss, the word on
          ``dout1`` after its fall); the word is captured beside the memory
          at the end of the cycle
6         ``road_def`` crosses to the partition from that register and is
          captured in the partition's pin register at the end of the cycle
7 + w     Word w in the capture register; lane stage 1 (shift and window)
8 + w     Stage 2 (majority, first seed per sector, hit mask)
9 + w     Sector match updated
25        Sector state final (w = 15 at cycle 24)
26        Candidate port registers, ``cand_valid``
27        Top capture of the 32 candidates, with the sector mask
28        Duplicate removal
29        Pairwise key comparisons (496 comparators), partial counts
30        Ranks
31        Selection into the serializer: first track beat on ``trk_data``
========  =====================================================================

Input stage
~~~~~~~~~~~

The frame sequencer works on the registered beat. Its state graph:

============  ==============================  ============  ====================
State         Condition                       Next          Action
============  ==============================  ============  ====================
WAIT_IDLE     valid                           WAIT_IDLE     beat ignored
WAIT_IDLE     idle                            READY
READY         idle                            READY
READY         valid, spacing met              LOAD          beat 0 forwarded
READY         valid, too early                LOAD          dropped, counted
LOAD          valid, beat 1 to 6              LOAD          beat forwarded
LOAD          valid, beat 7                   WAIT_IDLE     ``map_last`` if kept,
                                                            ``FRAMES`` + 1
LOAD          idle                            READY         dropped, counted once
============  ==============================  ============  ====================

A reset leaves the sequencer in WAIT_IDLE, so a reset released in mid-frame
never shifts the beat count (DR-1). After the eighth beat the sequencer also
waits for an idle cycle, which discards a ninth consecutive beat. A frame that
starts too early is not forwarded. Beats of a frame that breaks off have
already been forwarded into the loading half; they do no harm, because
``map_last`` is withheld and the next accepted frame writes every slot of that
half again. A saturating counter measures the spacing from the last accepted
start; it starts saturated after reset.

Distribution
~~~~~~~~~~~~

Beat k goes to quadrant q in slot ``(k - 2q + 1) mod 8`` when that is 0 to 3.
The two partitions of a pair share one map register, since the two beats in
the middle of their range are common to both. ``map_valid`` and ``map_slot``
are per partition, so all four partitions see the same interface and need no
quadrant number: one netlist and one constraint set serve all four.

Partition
~~~~~~~~~

The slice buffer holds two halves. Of the 96 bins of a slice it stores the
85 that a road can reach (bins 5 to 89: seeds at 16 to 79, offset -8 to +7,
half-width up to 3), 425 bits a half. Beats are written into the loading half
by slot, and the loading pointer toggles after ``map_last``. Each half and
slot has its own clock gate. The widened copies of the map (OR over 0 to 3
neighbours) are built once on the read side and shared by the lanes.

The sweep sequencer starts on ``map_last`` and presents 16 consecutive words.
A frame that follows at the minimum spacing continues the sweep without a
gap. Each word carries a tag through the address, the memory, the relay from
the register beside the memory, the capture register and two lane stages:
the slice half of its frame, its frame's superlayer mask, its word number
and its first and last flags. The lane pipeline's clock enable covers the
relay stage as well, so every road is evaluated with its own word (Design
review, section Review of the road memory's clocking, MC-5). The search
therefore never needs to switch a half or a mask for the whole partition at
one moment, and the last roads of one frame and the first roads of the next
can be in the pipeline together (case 3 of the second review).

Stage 1 of a road lane takes, per superlayer, the widened copy named by the
half-width and shifts it by the offset with a logarithmic shifter, giving
5 x 64 registered bits per lane. Stage 2 ORs in the mask, counts hits per seed,
applies the threshold and, per sector, encodes the first matching seed with
its hit mask (DR-3). The sector match keeps the first match of a frame: a
sector without a match takes the result of the lowest lane that found one.
This one-cycle loop only chooses between lanes.

Merge
~~~~~

The top captures each partition's candidates on its ``cand_valid``. The
captured registers stay unchanged for the four merge cycles, because frames
come at least 16 cycles apart, so the later stages read them directly. Keys
``{road, phi}`` are unique, since no two sectors share a phi bin, so one
comparator serves each pair of candidates. The rank of a kept candidate is the
number of kept candidates with a smaller key; slot k takes the candidate of
rank k.

Memories
--------

Each lane of each partition has its own memory, ``u_road_ram_q<q>_l<l>``, a
``sky130_sram_1kbyte_1rw1r_32x256_8`` behind the wrapper ``trf_road_ram``. Port
1 serves the sweep; port 0 serves the register port.

The memory precharges while its clock is high and reads while it is low. At
ss a port-1 read needs a low phase of 5.3 ns and a high phase of 2.2 ns, and
``clk`` has 4.63 ns of each (R30). Each port therefore runs on a clock of its
own, made from ``clk`` in the wrapper:

- Port 1 runs on ``clk_sram_p1_q<q>_l<l>``, a shaped copy of ``clk``
  (``u_shaper``). An ``and2b`` gate takes ``clk`` and, on its inverted input,
  ``clk`` delayed by a chain of three ``clkdlybuf4s50`` cells and one
  ``clkdlybuf4s25``. The clock rises with ``clk`` and falls when the delayed
  copy rises, so its high phase is the chain's delay.
- Port 0 runs on ``clk_sram_p0_q<q>_l<l>``, ``clk`` divided by two by one
  phase register per memory (``u_divider``) and a clock buffer.

Port 1's phases by the kit's cell views, against the memory's needs measured
in R30, in ns. The extracted figures will follow from the layout. A need of
4.63 or less means that the smallest step of R30's scan passed.

======  ==========  =====  ==========  ============
Corner  High phase  Needs  Low phase   Needs
======  ==========  =====  ==========  ============
ss      about 2.9   2.2    about 6.4   5.3
tt      about 1.7   1.2    about 7.6   4.63 or less
ff      about 1.1   0.8    about 8.2   4.63 or less
======  ==========  =====  ==========  ============

The chain's delay shrinks across the corners a little more slowly than port
1's need (0.59 and 0.38 of its ss figure at tt and ff, against 0.55 and 0.36),
so the margin holds at every corner (Design review, section Review of the
road memory's clocking, MC-2). The high phase is bounded from above as well:
at ss the word reaches 50% on ``dout1`` about 4.99 ns after the shaped
clock's fall, and a high phase of more than about 3.4 ns would miss the
setup of the register that takes it (MC-1). With the period split unevenly
at ss, port 1 read correctly at every high phase from 2.4 to 3.6 ns (R30).
Port 0 gets 9.259 ns in each phase, above its needs at every corner (5.6 ns
low and 4.0 ns high at ss).

Port 1 latches the address at the rising edge of ``clk``, as before, since the
shaped clock rises with it, and reads in the shaped clock's long low phase.
The word is taken at the next rising edge of ``clk`` into a 32-bit register
beside the memory, and from there it crosses to the partition's ``road_def``
pins in the following cycle. That crossing is a full-cycle path between
registers, where the word used to have half a cycle from the memory's falling
edge, and it adds one cycle to the latency.

Port 1 is addressed by the partition's ``road_word`` and the page. The page
comes from ``PAGE`` at the word-0 read and from a per-partition copy latched
there for the rest of the sweep, so a page change takes effect for a whole
sweep (DR-2).

Port 0 registers ``csb0``, ``web0``, address and data. The memory latches them
at the ``clk`` edge where the phase register goes from 0 to 1, and the access
takes the two ``clk`` cycles that follow, the divided clock's high phase and
its low one. The write controller decides in a cycle c in which the phase
register is high and changes the pins at the end of c, a fall of the divided
clock, so they are steady across the rise at the end of c + 1 that latches
them. Writes therefore go out in slots, one every other cycle.

Port 1 latches a read at every edge of ``clk``. A read of the written word
latched on the edge that latches the write (the end of c + 1) or on the next
one (the end of c + 2) returns undefined data. The controller therefore
compares with the reads that the partition will present in c + 1 and c + 2,
not the one it presents now (case 4 of the second review, MC-3). It holds
the write when the target word is:

- ``road_word + 1`` or ``road_word + 2`` while ``road_read`` is high,
- word 0 or 1 in the cycle after ``map_last`` reaches the partition, or
- word 0 in the cycle in which ``map_last`` reaches it.

A held write goes in the next slot, two cycles later. The page is not
compared, which can cost a slot but never misses, and the hold always clears
at the next slot, because a sweep reads each word once. The wrapper's
assertion flags a read of the written word latched on either edge, and the
testbench's memory model returns a wrong word for it.

A register read goes out in a slot in the same way. Its word is valid on
``dout0`` from after the divided clock's fall until shortly after its next
rise, so the controller takes it into a register beside the memory at the
``clk`` edge where the divided clock next rises, and stays busy until then
(MC-4). Some memories stand 3 mm from the register file, and the word crosses
the die in the following cycle.

The phase register is reset synchronously to low, together with the memory
controllers. A reset therefore never shortens a phase of the divided clock,
and a write is either latched and completed whole or not latched at all
(MC-7).

In scan shift the shaped clock follows the scan clock, and every rising edge
of ``clk`` gives a high phase of the chain's length. The phase register is on
a scan chain and shifts scan data, so the divided clock's phases last whole
scan cycles. The memory controls are scan registers too, which leaves the
memories' contents undefined after scan shift. The shaping gate and chain are
combinational and carry no scan register.

R30 wrote no timing view of the memory. Its views will be characterized at
these phases and will carry, beside the read arcs from the falling edge, a
rising-edge arc for the word's return to zero after the next rising edge.
That arc times the hold of the register beside the memory, which a view with
the falling-edge arc alone would report with 3 ns or more of margin at ff
(MC-8).

Register port
-------------

The register port has a side in each clock domain. The ``cfg_clk`` side
registers the request and holds address, data and direction while its request
level is high; the ``clk`` side synchronizes that level, carries out the
access, holds the read data and raises its acknowledge level, which is
synchronized back. Held data have no reset.

``cfg_clk`` side:

======  ===================================  ======  ==============================
State   Condition                            Next    Action
======  ===================================  ======  ==============================
IDLE    ``cfg_req`` and acknowledge low      BUSY    hold request, raise level
IDLE    otherwise                            IDLE
BUSY    acknowledge high                     ACK     ``cfg_ack`` high, take data
BUSY    acknowledge low                      BUSY
ACK     ``cfg_req`` low                      DRAIN   ``cfg_ack`` low, level low
ACK     ``cfg_req`` high                     ACK
DRAIN   acknowledge low                      SETTLE
DRAIN   acknowledge high                     DRAIN
SETTLE  acknowledge low                      IDLE
SETTLE  acknowledge high                     DRAIN
======  ===================================  ======  ==============================

SETTLE makes the acknowledge read low in two cycles running before a new
request is taken. After a ``clk`` reset the ``clk`` side may carry out an
access once more, and its late acknowledge must not be taken for that of the
next request. The ``cfg_clk`` side takes ``cfg_req`` without a register of its
own, so that ``cfg_ack`` falls in the cycle after ``cfg_req``.

``clk`` side:

======  ===========================  ======  =================================
State   Condition                    Next    Action
======  ===========================  ======  =================================
IDLE    request high                 ACCESS  decode
IDLE    request low                  IDLE
ACCESS  access done, request high    ACKED   acknowledge high, hold read data
ACCESS  access done, request low     IDLE    no acknowledge
ACCESS  memory write held            ACCESS
ACKED   request low                  IDLE    acknowledge low
ACKED   request high                 ACKED
======  ===========================  ======  =================================

Resets
------

Each domain has one ``trf_reset_sync``. Its first two flops take the pin
asynchronously, so no pulse is missed, and release on the clock; its last two
retime the assertion onto a clock edge. Every register and memory pin of the
domain therefore changes only on clock edges, including when the reset
arrives (DR-6, and case 2 of the second review, where an asynchronously reset
address could change inside a memory's setup window while the memory was
still selected). The memory control registers and the sweep sequencer are
reset synchronously as well.

Minimum lengths, derived from what each reset must clear:

- ``rst_n``, 16 cycles of ``clk`` (148 ns). The domain itself needs one cycle
  of internal reset. The remainder lets the request synchronizer settle on
  the ``cfg_clk`` side's level when both resets start together: that side's
  level falls within 3 edges of ``cfg_clk`` (75 ns) and reaches the ``clk``
  side 3 edges later (28 ns).
- ``cfg_rst_n``, 8 cycles of ``cfg_clk`` (200 ns). Within that time any access
  that the ``clk`` side has begun ends (at most 10 cycles of ``clk``, 93 ns,
  after the level falls, which is at most 75 + 28 ns after the reset starts)
  and its acknowledge falls and passes back (3 edges of ``cfg_clk``). The
  internal reset lasts 4 edges beyond the pin, so the ``cfg_clk`` side leaves
  reset with its acknowledge synchronizer low and cannot overwrite held data
  that the ``clk`` side still uses.

The outcome for a transfer in each phase is tabled in the interface note.

Clocks
------

``clk`` (108 MHz) and ``cfg_clk`` (40 MHz) are unrelated. The only crossings
are the request and acknowledge levels, each through ``trf_sync``, with held,
qualified data beside them. Clock gates (``trf_clock_gate``, the kit's
``sdlclkp`` with its test enable on ``scan_en``) serve the slice-buffer halves
and slots, each lane's pipeline, the sector match, the merge and the register
file.

Each road memory has two clocks generated from ``clk`` in its wrapper
(section Memories). Static timing sees ``clk_sram_p1_q<q>_l<l>`` as a
generated clock on the shaping gate's output with edges 1, 1 and 3 of
``clk``. Both of its edges thus come from the rising edge of ``clk``, the rise
through the gate and the fall through the chain, and its high phase is the
chain's propagated delay at every corner. Propagated through the gate alone,
the clock would take its fall from that of ``clk``, and a fixed edge shift
would hide the short high phase at ff (MC-6). ``clk_sram_p0_q<q>_l<l>`` is a
divide-by-two generated clock on the output of the divider's buffer, in
every mode, so that the memory's port-0 pins are clocked.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge, under the hub, and one tree carries it to
the top's registers, the four partitions and the 24 memory clock pins. All
three kinds of sink are clocked at the same time at ss, so a path across a
boundary sees no skew of the tree's making:

- A partition's registers are clocked its insertion delay after its clock
  pin. The tree builder reads that delay from the partition's timing view
  (its shortest and longest clock tree paths, about 2.0 and 2.2 ns at ss), and
  so clocks the pin about 2.2 ns ahead of the top's registers. Where the
  mean of those two paths then lies more than 30 ps ahead of the top's
  registers, a delay cell in front of the pin takes up the difference.
- In release 1.2 both ports of a memory ran on ``clk``. Its ``clk1`` was
  aimed at the mean arrival of its partition's registers, since its word
  could change no earlier than they were clocked, which the ``road_def``
  budget assumed. Its ``clk0`` was aimed there too, but no later than the
  top's registers, which took the register-read word beside the memory half
  a cycle after the falling edge. The aims of the shapers and dividers that
  now feed these pins are not yet set. A pin more than
  30 ps off its aim is fed by a buffer of its own from the point of the
  tree, and with the size, that come nearest.
- The builder works to a skew limit of 0.15 ns, so that it does not spend
  skew on timing, and the repairs that follow keep the tree as built.

``cfg_clk`` has a tree of its own (92 registers, three levels). ``scan_en``
reaches the scan enables through a buffer tree of its own, built by the
repair of design rules.

The tree is balanced on wires estimated from placement, which price clock
wires as met3. Routed on met3 to met5, the long branches to the memories
come out faster than estimated, so most memories were clocked early once
extracted (up to 0.52 ns in R08), and a few leaves near the root clocked
top registers on the partitions' port paths early as well. The ECO stage
therefore measures, on the extracted wires, every partition, every memory
clock pin and every top register on a partition's port path. A partition
whose registers lie more than 0.03 ns ahead of the top's, a memory pin more
than 0.03 ns ahead of its aim, or a register more than 0.10 ns ahead of its
partition's registers gets a delay cell in front of its clock pin (one cell
for each band of gaps, 0.10 ns wide, among the early registers of a leaf).
A register that meets several partitions, such as ``map_last``, is aimed
midway between the nearest and the furthest. The cell is the one whose
added delay on estimated wires comes nearest the gap, counting an early
result twice, because early data break the earliest arrival of the budgets
while late ones only use setup slack. Its clock pins must stay within
0.20 ns of slew at ss on wires estimated as met1, on which the router takes
these short nets, which keeps them under sign-off's 150 ps at the typical
corner (R13, R15, R16, R20).

The reset from ``clk``'s synchronizer reaches the top's registers through
a buffer tree built for slew, more than ten stages deep across the die. The
four partitions' ``rst_n`` pins get a branch of their own from the root of
that tree at the clock tree stage, which the repairs then buffer for delay,
since their budget asks for the reset within 34% of the period (R15).

Clock arrival across the partition boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's budgets count from the mean clock arrival at its own
registers. Sign-off holds the registers on port paths to the mean within
each level, and we hold the far ends of the paths across a boundary to the
partition's mean as well: at every corner, every register at either end of
a path through a partition's pins within 0.30 ns of it, and every memory
clock pin on such a path within 0.50 ns. ``make port-clocks`` checks this
on the assembly timed flat, in functional mode, one corner per session
(``flow/common/port_clocks.tcl``):

- The boundary is every pin of each instance except its clock. The timing
  graph is walked to the start and end points of every path through those
  pins, and an end point is taken at the clock pin of its setup or recovery
  check.
- A clock pin's arrival is taken midway between the early and late arrival
  of the rising edge of ``clk``, as the budgets count it. The reference is
  the mean over the instance's own rising-edge registers, without clock
  gates and memories.
- Clock gates and registers of another clock are listed but not held to a
  limit. The merge's clock gate, whose enable each partition's
  ``cand_valid`` drives, lies about 2.2 ns ahead of the partitions at ss by
  its place in the tree, and its path meets setup with 0.4 ns or more.
- The check fails on a miss, on a pin without an arrival of ``clk`` and on
  an instance without a register on its boundary. ``make
  port-clocks-selftest`` delays ``u_quadrant1``'s clock pin by 0.4 ns at ff,
  where the assembly passes, and must see the check fail on that instance.

Figures of the current layout (R21), largest deviation from the
partition's mean in ns:

============  ======  =========  ==============  =============  ===========
Instance      Corner  Reference  Port registers  Top registers  Memory pins
============  ======  =========  ==============  =============  ===========
u_quadrant0   ss      5.134      -0.087          +0.134         -0.119
u_quadrant1   ss      5.080      -0.087          +0.185         -0.112
u_quadrant2   ss      5.356      -0.087          -0.246         -0.074
u_quadrant3   ss      5.265      -0.087          -0.233         -0.093
u_quadrant0   ff      1.874      -0.025          -0.048         -0.057
u_quadrant1   ff      1.856      -0.025          +0.033         -0.072
u_quadrant2   ff      1.943      -0.025          -0.097         -0.024
u_quadrant3   ff      1.913      -0.025          -0.097         -0.042
============  ======  =========  ==============  =============  ===========

The southeast pair's registers are clocked 0.15 to 0.25 ns after the top's
mean at ss, which the partitions cannot give back, so the top's registers
on their paths stand early against them.

Scan
----

Full scan with muxed flops, two chains per partition and four at the top,
each in one clock domain. Flops are swapped for scan flops after the
floorplan and stitched by location after global placement. Chains 0 to 3 are
the top's own; chains ``4 + 2q`` and ``5 + 2q`` run through partition q. In
``shift`` mode ``test_mode`` bypasses the reset synchronizers and ``scan_en``
opens every clock gate.

Timing budgets
--------------

The period is 9.259 ns at ss, 1.60 V, 100 C with 5% OCV, setup uncertainty
0.27 ns and hold uncertainty 0.05 ns, and hold also at ff. The memories are
timed on their characterized views at ss, tt and ff and carry 10% derate,
since the views come from a reduced netlist. Top-level port delays are the
specification's and count from the mean clock arrival at the port registers.

A partition's port budgets are fractions of the mode's period, counted from
the mean clock arrival at the partition's registers: an input's latest and
earliest arrival, and an output's delay outside. One table in the
partition's constraints holds both versions, and ``budget_version`` selects
the one in force. The project's sign-off configuration of the partition
states the same maxima.

Every partition pin meets a register, so the first version followed what
each side needs. The memory's data then left after the falling edge and could
travel 2.2 mm at the top, while the partition needs about 1 ns to its
capture register, so ``road_def`` got 85%. The map and mask cross a
corridor of up to 3.2 mm from register to register and got 70%, as did the
partition's registered outputs. Reset, test and scan ports got 50%, and in
shift mode every port got 10 ns. Every earliest arrival was the clock edge.

Second version
~~~~~~~~~~~~~~

Flat timing of the assembly (``make flat-timing``) reads, for each port
group of each of the four instances, the latest and earliest arrival at the
first cell inside the partition and the required time at the last cell
inside. It counts them from the mean early or late clock arrival at that
instance's registers, as the partition's own timing does. The second
version takes, over all four contexts and both corners, the latest figure
plus 0.3 ns, rounded up to a whole percent, and the earliest minus 0.05 ns,
rounded down, and never after the clock edge. The 0.3 ns covers the top's
next layout, which is built on the partition's new views. The two versions,
with the figures of run R13 that set the second:

============  ======  =========  ==========  ==========  ==========
Group         Mode    First      Seen (R13)  Second      Change
============  ======  =========  ==========  ==========  ==========
``road_def``  func    85%, 0%    76.3%       80%, 0%     more time inside
map, mask     func    70%, 0%    54.4%       58%, 0%     more time inside
``rst_n``     func    50%, 0%    30.7%       34%, 0%     more time inside
``scan_in``   func    50%, 0%    71.7%       75%, 0%     less time inside
results       func    70%, 0%    72.8%       76%, 0%     less time inside
``scan_out``  func    50%, 0%    70.9%       75%, 0%     less time inside
``road_def``  shift   25%, 0%    56.1%       57%, 0%     less time inside
map, mask     shift   25%, 0%    12.6%       14%, 0%     more time inside
``scan_in``   shift   25%, 0%    30.0%       31%, 0%     less time inside
results       shift   25%, 0%    16.8%       18%, 0%     more time inside
``scan_out``  shift   25%, 0%    29.8%       31%, 0%     less time inside
============  ======  =========  ==========  ==========  ==========

Results are ``cand_*``, ``road_read`` and ``road_word``. ``test_mode`` and
``scan_en`` are held by case analysis in both modes, and ``rst_n`` in shift
mode, so they have no timed path and keep the first version's figures. In
the first version, the scan ports and the results in functional mode, and
``road_def`` and the scan ports in shift mode, were met in the assembly
only because the partition's own paths behind them were short. The earliest
arrivals all stay at the clock edge, since the earliest data of R13 came
0.08 ns (``road_def``) or more after it.

``make flat-budgets`` holds the version in force to the flat figures of the
current layouts and fails where a context lies outside it. The flat slack
of each group, before and after, is in run R14.

The top reads copies of the partition's timing views in which the setup
arcs of the timed input groups (``road_def``, map and mask, ``rst_n``,
``scan_in``) ask for no less than the budget
(``flow/common/view_budgets.py``). Without them the top is held only to the
partition's real paths, and in R14 the rebuilt top's reset tree reached the
partitions at 51% against a budget of 34%, with flat slack still positive.
Hold arcs and output arcs stay as written, since raising them would make
the top's hold checks optimistic.

Power
-----

The static IR-drop limit of 2% per rail is shared out as 1.2% for the top and
0.8% for a partition, counting 6 mW for each memory.

Floorplan
---------

.. include:: floorplan.rst
