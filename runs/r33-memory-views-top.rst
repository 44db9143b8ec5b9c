R33: the top on the memory's characterized views, toward sign-off
==================================================================

The top of the memory-clocking change, built again with the memory timed
on its characterized views by default (``SRAM_VIEW=char``), on the views
that the flow writes from the record after R32's rescan. The partition is
R31's, and was rebuilt byte for byte. The run worked through the open
rows of the review (IM-11, IM-12, IM-14), then through sign-off's groups
that had never run on the change, in six builds of the top:

=========  ==========================================  ===============================================
Commit     Change                                      Found
=========  ==========================================  ===============================================
c33dc70    reset synchronizer, clk1 lead, clock slew   sign-off: antenna fails on one met5 wire;
                                                       clocks fails (port skew, clock-pin slew at tt)
ce62f7f    partition abstract's gate areas             antenna passes; a release run of a68a258 stops
                                                       at the corridor check (3 cuts over 60%)
e4fd16b    corridor capacity cut in global routing     2 other cuts over (62 to 68%); reverted
5c8d417    scan chain ends, two capture clock buffers  clocks passes
55af654    the capacity cut taken out                  full sign-off: clocks fails on one port
                                                       register (0.53 ns against 0.50); 4 corridor
                                                       cuts over (62 to 66%)
4b76bec    controllers off the scan chains' ends       clocks passes; electrical fails on 2 pins
                                                       (0.762 ns against 0.75); 5 cuts over
dc57e3b    a repeater behind a hold delay cell         full sign-off: every check passes at both
                                                       levels but the comparison with release 1.2's
                                                       record; 5 corridor cuts over (62 to 70%)
=========  ==========================================  ===============================================

The figures below are those of the fourth build (``55af654``), the last
that ran the whole of sign-off, unless a line says otherwise.

Reset branch to the partitions
------------------------------

In R31 the ECO aimed the top's reset synchronizer, which launches the
partitions' ``rst_n``, at the partitions' mean clock arrival like any top
register on a port path. Its delay cell put its clock at 6.93 ns at ss,
and the branch's buffers (3.6 ns across the die) missed the partitions'
reset budget by 0.86 ns::

   u_clk_reset.retime2$_DFF_P_/CLK     6.934  (behind eco_clock_delay1119737)
   u_quadrant1/rst_n                  10.578  data arrival
                                        9.805  data required
                                       -0.774  slack (flow's timer, ss)

The clock tree stage now measures the branch's setup slack once the
branch is built. Where it is under 0.40 ns, the synchronizer's last
register is clocked from further up the tree, as many levels as the slack
asks. The ECO leaves that register out of the boundary aims. In the first
four builds the tree alone left the branch at +0.50 ns or more, so the
register stayed on its leaf. In the fifth and sixth the branch read
+0.25 ns, and the register was clocked one level up the tree, at 6.45 ns
in place of 6.80 ns at ss, which left +0.57 ns or more::

   Reset synchronizer u_clk_reset.retime2$_DFF_P_: clocked at 6.446 ns, from 6.798, for a branch slack of 0.246 ns
   Reset branch: setup slack at the partitions' pins 0.574 0.799 0.584 0.822 ns

With no delay cell the routed branch meets setup in every context (flat
slack +2.76 to +3.08 ns at ss in the fourth build, +2.48 to +2.85 ns in
the sixth, against the partitions' own reset paths). The boundary check
lists the register without a limit, 0.60 to 0.68 ns ahead of the
partitions in the fourth build and 0.75 to 0.80 ns in the sixth, since its
reset reaches their registers 1.41 ns or more after the hold edge in flat
timing.

Lead of the shaped rise
-----------------------

The ECO aims each shaper's input the capture skew ahead of the capture
registers. Where those stand late, ``clk1`` led its partition's registers
by 0.51 to 0.53 ns in R31, against the boundary check's 0.50 ns. The ECO
now holds each shaped rise to at most ``memory_lead_limit`` ahead of its
partition's registers. A first build with 0.40 ns left the northeast
partition's three pins at 0.53 to 0.56 ns: the partition's view put its
registers up to 0.1 ns earlier than the flat assembly, and gaps of 0.05 to
0.08 ns were below the smallest delay cell (0.23 ns), so the ECO left
them. At 0.25 ns every shaper got its cell, and the worst memory clock pin
leads by 0.387 ns at ss and 0.132 ns at ff (0.332 ns at ss in the sixth
build).

Clock-tree slew
---------------

``make clock-slew`` walks every clock of the assembly timed flat, from the
``clk`` and ``cfg_clk`` pins and each memory clock's own pin, through
buffers, clock gates, the shapers and the dividers, to every register,
memory and partition clock pin. It holds each pin to the constraints'
clock-path limit of 0.75 ns in both modes at both corners::

   PASS 26 clocks, 17604 pins, 0 over, worst u_road_ram_q2_l1.capture_clock015108/A 0.615 ns (clk, buffer input, limit 0.75)
   PASS 26 clocks, 17604 pins, 0 over, worst u_road_ram_q2_l1.capture_clock015108/A 0.245 ns (clk, buffer input, limit 0.75)

Its self-test loads one memory's ``clk0`` net with 0.5 pF and, apart,
lowers ``cfg_clk``'s limit to 0.05 ns, and passes only when the check
fails on each and names the pins. The worst pin is now the input of a
capture clock buffer, 0.615 ns at ss, behind the delay cell that drives
both of a memory's buffers.

Antenna at the top
------------------

Sign-off's physical groups passed at the partition (DRC, LVS, antenna, IR
among them) and failed one net at the top::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net17621 on met5 at load_slew18032/A
         (ratio 5413.87, at most 3486.68)

The net is ``test_mode`` between two of the ECO's repeaters, with a 533 um
met5 wire to three partition pins. The flow's own check read 3,134 on it:
the layout reads a copy of the partition's abstract that gave ``test_mode``,
the one input without a gate area in the abstract, a gate area of its own,
which sign-off does not count. The copy now leaves such an input without
one (``flow/common/block_lef.py``), so the layout's repair judges the wire
as sign-off does, and the antenna check passes. A first try, a margin of
half the limit in the ECO's last antenna repair, changed nothing, since
the flow's ratio sat inside it.

Sign-off's clocks group
-----------------------

The same run failed the clocks group, which R31 had not run::

   fail port_skew/func/ss_100C_1v60/clk: 1.3768 ns (at most 0.5),
        u_road_ram_q1_l2.u_divider.phase$_DFF_P_/CLK at 4.754, mean 6.13; 4 of 232 port registers over
   fail slew/func/tt_025C_1v80: 182.53 ps (at most 150),
        u_road_ram_q2_l0.road_word_q[30]$_DFF_P_/CLK; 384 of 3238 pins over

The scan ports make the first and last register of each chain port
registers, and the chains started or ended on registers whose clocks are
skewed on purpose: a memory's divider (early), the capture registers
(late) and the register-read flops. The stitch now keeps those from either
end of a chain (``scan_never_end``). Each memory's 32 capture registers
had one ``clkbuf_8`` across a 224 um row, which left every clock pin at
183 ps at tt. They now get two buffers of 16, each at the middle of its
half, behind one delay cell. On the last build the clocks group passes::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.259 setup_slack_ns=0.4723 hold_slack_ns=0.10783

These are the figures of the build of ``5c8d417``, with the capacity cut
of ``e4fd16b``.

Sign-off of the fourth build
----------------------------

Both levels were run whole on the fourth build, partition first. The
partition failed only the comparison with the figures recorded for
release 1.2 (latency 31 against 30), which a run with ``--record``
rewrites, so every check of its own passed. The top::

   PASS  drc          3 of 3 items passed, 1648 s
   PASS  lvs          11 of 11 items passed, 1052 s
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.53446 ns (at most 0.5),
         u_mem_ctrl_q1_l2.addr0[5]$_DFFE_PP_/CLK at 5.963, mean 6.497; 1 of 232 port registers over
   FAIL  levels       0 of 1 items passed    (the partition's run said FAIL, on its record)
   FAIL  record       10 of 17 items passed  (release 1.2's figures)
   SIGNOFF FAIL kedougou_trf (not signed off): 28 passed; failed: clocks, levels, record
   figures: ... setup_slack_ns=0.30862 hold_slack_ns=0.1059 power_mw=123.77 ...

A chain now began on a memory controller's address register, which stands
on the divided clock's side of the tree. The fifth build keeps the
controllers' registers from the chains' ends as well, and there the
clocks group passes, but two pins on one net that the antenna repair
buffered read 0.762 ns of slew at ss, against 0.75::

   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf20267/A 0.762 ns (at most 0.75)
   figures: period_ns=9.259 setup_slack_ns=0.43106 hold_slack_ns=0.093759

The pin is the far end of a 320 um wire from a ``clkdlybuf4s25_2`` that
hold repair had placed, a cell that the ECO's slew rounds neither widen
nor pass to a repeater. Such a pin now gets a repeater halfway, and on the
sixth build both levels were run whole again::

   trf_quadrant:  28 passed; failed: record (bench_latency_cycles: 31, recorded as 30)
   kedougou_trf:  PASS drc, lvs, ir, antenna, clocks, electrical, slack, gatesim, mutants, ...
                  29 passed; failed: levels, record
   figures: ... cell_area_um2=2.9663e+05 wire_length_um=3.7461e+06 power_mw=121.96
            setup_slack_ns=0.43054 hold_slack_ns=0.093758 ...

``levels`` fails because the partition's run fails on its record, and
``record`` compares the figures with release 1.2's (latency 31 against
30, 296,630 um2 of cells against 276,760, 122.0 mW against 167.9, and
more timed endpoints). A run with ``--record`` rewrites both, so every
sign-off check of the change passes at both levels on this build. The
power counts port 0 of the memories at half the rate. The flow's final
stage reads 30,831 cells, 296,633 um2, setup +0.335 ns and hold +0.093 ns,
flat timing +0.335 ns at ss and +0.093 ns at ff, and the project's checks
pass as on the fifth build, the corridor counts apart.

Corridors
---------

A release run of commit ``a68a258``, from a clean checkout, stopped in
``make signoff`` at the router's count across the corridors, which R31
had not run::

   FAIL: past the northwest pair: the router took 371 nets across 571 tracks (65%)
   FAIL: east of the northwest pair: the router took 255 nets across 362 tracks (70%)
   FAIL: southeast top channel: the router took 79 nets across 123 tracks (64%)

The plan counts 321 nets past the northwest pair. Tracing the routed nets
back through their buffers: 48 are the road words of the southeast bank's
top row (``u_road_ram_q2_l2``, ``u_road_ram_q3_l2``), which came down the
northwest pair's east side at x 1,170 to 1,348 um, where the plan takes
them east of the notch's edge; 23 are buffered port-0 paths of the
northwest bank, and 36 are hub logic. In the southeast top channel, beside
the 61 road words, the scan chain through the capture registers and their
clock and control nets take 15 more than the plan's 64. A capacity cut to
60% in the two channels (``e4fd16b``) moved the load onto the southeast
pair's side (1,343 nets, 68%) and was taken out. On the last build four
cuts are over in the fourth build, and five in the fifth, the pair's own
channel among them::

   FAIL: past the northwest pair: the router took 353 nets across 571 tracks (62%)
   FAIL: east of the northwest pair: the router took 237 nets across 362 tracks (66%)
   FAIL: southeast pair to the bank: the router took 1282 nets across 1976 tracks (65%)
   FAIL: southeast top channel: the router took 76 nets across 123 tracks (62%)

   past the northwest pair 368 (64%), northwest pair channel 21 of 30 (70%),
   east of the northwest pair 245 (68%), southeast pair to the bank 1229 (62%),
   southeast top channel 78 (63%)

The router completes every net without a violation, so this is the plan's
sizing rule, not a fault of the layout. It stays open: the corridor model
needs the memory wrappers' own nets, and the southeast top row's road
words a route that keeps them east of the notch's edge.

Timing
------

The flow's final stage: 30,055 cells, 293,002 um2, setup +0.189 ns, hold
+0.104 ns. Flat timing of the assembly passes in both modes: functional
setup +0.208 ns at ss and hold +0.115 ns at ff, shift setup +0.844 ns at
ss. The second budget version holds in all four contexts. ``make
port-clocks`` (worst 0.249 ns at ss), ``make memory-clock-edges``, ``make
sram-hold`` (now on the views' own return-to-zero arcs) and ``make
clock-slew`` pass.

The memory paths before (R29, release 1.2, the kit's typical view with the
10% derate, at ss and ff) and after (the last build on the characterized
views), worst slack in ns. The ``road_def`` rows are flat timing, the
others the top's own timing with the partitions' views:

=======================================  ====================  ====================
Path                                     R29, ss / ff          R33, ss / ff
=======================================  ====================  ====================
``road_def`` setup, ``u_quadrant0`` to 3  +0.745 (worst of 4)   +3.744, +3.131,
                                                               +2.713, +3.633
``road_def`` hold at ff, same order       +0.218 (worst of 4)   +0.608, +0.619,
                                                               +0.727, +0.637
Capture beside the memory                 --                    +0.208 / +0.574
Port 1 address and select at the memory   +1.508 / +0.400       +1.913 / +0.444
Port 0 pins at the memory (clk0)          +5.339 / +0.105       +6.048 / +0.168
Divider phase register                    --                    +0.557 / +0.719
Register read (``read_word``)             +0.572 / +0.161       +1.371 / +0.218
Read-data hold at the capture (views)     --                    +0.924 / +0.574
=======================================  ====================  ====================

R29's records hold only the worst ``road_def`` figure of the four
contexts. The first two after-rows are setup at ss and hold at ff, the
others are setup at ss then hold at ff. The capture's setup is the least
margin on the memory paths: the read, launched at ``clk1``'s fall, meets
the next edge of ``clk`` with 0.21 ns to spare at ss
(``u_road_ram_q1_l1``), down from 0.38 ns with one capture clock buffer.

The port clocks' phases at the memory pins, from the extracted layout
(``make memory-clock-edges``, midway between early and late):

=================  =================  =================  =================
Port clocks (ns)   ss                 tt                 ff
=================  =================  =================  =================
clk1 high phase    2.949 to 3.011     1.686 to 1.720     1.119 to 1.140
clk1 low phase     6.248 to 6.310     7.539 to 7.573     8.119 to 8.140
clk0 high phase    9.128 to 9.184     9.202 to 9.236     9.230 to 9.250
=================  =================  =================  =================

The views ask 2.2 ns of high phase on ``clk1`` at ss, 1.2 at tt and 0.8 at
ff. Sign-off's pulse-width check, with the pessimism of the common path
removed, passes. OpenSTA's own report without that removal read the high
pulse of one ``clk1`` pin as 2.19 ns against 2.20 at ss on the first
build: the view's figure is the simulated need with no margin.

Clock arrivals of ``clk`` (``make clock-arrivals``), midway, in ns:

=============================  ==========================  ==========================
Sinks                          ss                          ff
=============================  ==========================  ==========================
Partition clock pins           4.330 to 4.344              1.549 to 1.561
Partition registers (means)    6.496 to 6.579              2.346 to 2.354
Shaping gate and chain inputs  5.864 to 6.005, mean 5.935  2.138 to 2.220, mean 2.176
Memory clk1 pins, rise         6.110 to 6.270, mean 6.192  2.215 to 2.309, mean 2.256
Capture registers              6.847 to 7.300, mean 7.020  2.503 to 2.653, mean 2.552
Divider registers              4.793 to 5.089, mean 5.001  1.771 to 1.861, mean 1.835
Memory clk0 pins, rise         5.811 to 6.007, mean 5.898  2.090 to 2.141, mean 2.116
Top registers                  4.793 to 7.300, mean 6.349  1.771 to 2.653, mean 2.302
=============================  ==========================  ==========================

The capture registers are aimed 0.80 ns (early clock) after the shaper's
late input at ss, which the read of port 1 needs for setup (settings,
``capture_skew``), and the shaped rise no more than 0.25 ns ahead of the
partition's registers, which the partition's road outputs need. The
divided clock has no aim, since its same-edge hold at the memory is met by
repair.
