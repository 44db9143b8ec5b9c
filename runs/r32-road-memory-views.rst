R32: views of the road memory on the new clocking
=================================================

R30 found that the road memory (``sky130_sram_1kbyte_1rw1r_32x256_8``) does
not read at 9.259 ns at ss with an even duty cycle, and proposed a new
clocking: port 1 on a shaped copy of ``clk`` (it rises with ``clk`` and falls
after three ``clkdlybuf4s50_1``, a ``clkdlybuf4s25_1`` and an ``and2b_1``,
high for 2.93 ns at ss, 1.68 ns at tt and 1.12 ns at ff by the kit's
Liberty), the word captured at the next rising edge, and port 0 on ``clk``
divided by two (18.518 ns, even duty cycle) for writes and register reads.
This run simulates the memory on those clocks at ss 1.60 V 100 C, tt 1.80 V
25 C and ff 1.95 V -40 C, and writes Liberty views of it for sign-off.

The memory reads and writes on the new clocking at every corner. At ss the
word of port 1 is valid (the sense enable) 4.92 ns after the falling edge of
``clk1`` and at 90% of the supply 1.25 ns before the capture edge, at 5 fF
of load. The views are in ``build/char/views`` (``make sram-views``), read
and timed by OpenSTA and the router's timer, and agree with fresh simulations between
their grid points (``make sram-views-check``).

==========================================  ==============  ==============  ==============
Design loads 5 to 20 fF, both clock edges   ss              tt              ff
==========================================  ==============  ==============  ==============
``clk1`` high phase (design) / need         2.93 / 2.2 ns   1.68 / 1.2 ns   1.12 / 0.8 ns
Port 1 read after ``clk1`` falls            4.92-5.13 ns    3.38-3.51 ns    2.63-2.72 ns
Port 1 word at 90%, before the capture      1.00-1.25 ns    3.92-4.11 ns    5.29-5.47 ns
Port 1 earliest return after the capture    2.36-2.86 ns    1.54-1.71 ns    1.15-1.23 ns
Port 0 read after ``clk0`` falls            5.27-5.32 ns    3.66-3.77 ns    2.91-2.97 ns
Port 0 word at 90%, before the capture      3.62-3.93 ns    5.32-5.51 ns    6.17-6.33 ns
Port 0 earliest return after the capture    4.18-4.73 ns    2.71-2.88 ns    2.10-2.18 ns
Setup, all inputs                           -0.40..-0.16    -0.25..-0.09    -0.17..-0.04
Hold, all inputs                            +0.20..+0.43    +0.11..+0.27    +0.06..+0.19
==========================================  ==============  ==============  ==============

Method
------

The scripts are those of R30 in ``char/`` with these additions:

- ``sram_decks.design_plan`` and ``clocked_bench``: the design-phase bench.
  ``clk1`` and ``clk0`` are driven apart. After an idle cycle of ``clk0``
  (the ff decks start from their initial conditions) port 0 writes word A
  (``0x55555555``) to address 0 and word B (``0xAAAAAAAA``) to address 255,
  reads them, writes B to 0 and A to 255, and reads 0, 0, 255, 255. Port 1
  reads in every ``clk1`` cycle from the fifth on, 14 reads at the nominal
  high phase, then two each at 85% and 70% of it, never the address that
  port 0 writes in the same cycle. Each address is read twice running on
  each port, since a word returns to zero sooner when the next read takes
  the same word (below). Every read is judged at the edge that captures it
  in the design, the next rise of its own clock: all 32 bits within 10% of
  the rail. The dout bits carry five loads, 0.005, 0.01, 0.02, 0.05 and
  0.1 pF, six or seven bits each, so one deck gives a column of the delay
  tables; two decks per corner, at clock transitions of 0.05 and 0.4 ns,
  give the grid. Inputs move at the falling edge before the cycle that takes
  them, 0.1 ns transitions.
- ``sram_char.py --benches design``: runs a deck and judges it from its raw
  file (``--reuse`` judges a finished deck again without ngspice).
- The constraint benches at four pairs of clock and data transition
  (0.15/0.15, 0.15/0.5, 0.4/0.15, 0.4/0.5 ns); the chip selects now in decks
  of their own (below).
- ``phase_low_short``: the low phase from 4.63 down to 2.6 ns at tt and ff,
  where R30's low scan passed at its smallest step.
- ``char/sram_liberty.py`` writes the views, ``char/check_views.py`` checks
  them, ``char/char_queue.py`` keeps at most six decks on the machine
  (R30's ``make sram-char-phases`` started nine at once).

The netlist is R30's: the kit's SPICE flattened and reduced at run time to
12,565 devices from 143,910, bit-cell rows 0 and 127 whole, no wires. Its
uncertainty stands as R30 measured it: with 16 rows whole the read moved by
1% and the return to zero came 0.46 ns later, so the return-to-zero figures
below are on the early side, which is the safe side for a hold check.

Run time of each deck in ngspice 45, up to six decks at once (5.4 GB
each for the reduced netlist) on the 15-core machine, shared with others'
place and route:

============================================  ===========  ===========  ===========
Bench (decks)                                 ss           tt           ff
============================================  ===========  ===========  ===========
Design phase, 212 ns (2)                      32 min       36-38 min    60-61 min
View check reads, ~160 ns (1)                 24 min       27 min       39 min
Phase scans (2 at ss, 3 at tt and ff)         19 min       15-20 min    20-34 min
Constraints, one transition pair (8 decks)    40-44 dmin   45-49 dmin   54-63 dmin
============================================  ===========  ===========  ===========

A constraint pair is a coarse and a fine scan of setup and of hold, for
the chip selects and for the other pins: eight decks of 1.2 GB on the input
side of the memory alone, "dmin" being the minutes of the eight added up
(about 20 minutes at ss and 30 at ff, two decks at a time).

The design-phase bench
----------------------

Every read of every deck passed at the nominal phase, with one exception:
at ss with a 0.4 ns clock transition, the bits loaded with 0.1 pF on port 1
were 0.005 to 0.020 ns short of 90% of the supply at the capture edge (0.75 ns
past 50%). That load is four times the kit's ``max_capacitance`` and twenty
times what the capture register beside the memory presents; the ss view
limits ``dout1`` to 0.05 pF. All four words written by port 0 were read back
on both ports, each bit as a one and as a zero, so the writes at 18.518 ns
work at every corner.

Times in ns after the falling edge of the port's clock (port 1: ``clk1``,
captured 6.33 ns later at ss, 7.58 ns at tt and 8.14 ns at ff; port 0:
``clk0``, captured 9.259 ns later), for the clock transition of the deck:

======  =====  ====  ============  ==============  =======================  ===============================  =================  ==============
Corner  Clock  Port  Sense enable  Word 50%, 5 fF  Delay (5 / 20 / 100 fF)  Margin at 90% (5 / 20 / 100 fF)  Rise (5 / 100 fF)  Reads         
======  =====  ====  ============  ==============  =======================  ===============================  =================  ==============
ss      0.05   1     4.92          4.28            4.92 / 5.08 / 5.53       1.25 / 1.05 / 0.04               1.28 / 1.34        pass          
ss      0.05   0     5.27          4.32            5.27 / 5.27 / 5.83       3.93 / 3.68 / 2.66               1.44 / 1.84        pass          
ss      0.4    1     4.98          4.34            4.98 / 5.13 / 5.58       1.19 / 1.00 / -0.02              1.28 / 1.34        miss at 0.1 pF
ss      0.4    0     5.32          4.38            5.32 / 5.32 / 5.89       3.87 / 3.62 / 2.60               1.43 / 1.84        pass          
tt      0.05   1     3.35          3.38            3.38 / 3.46 / 3.79       4.11 / 3.97 / 3.19               0.90 / 1.01        pass          
tt      0.05   0     3.66          3.62            3.66 / 3.72 / 4.06       5.51 / 5.37 / 4.59               1.07 / 1.34        pass          
tt      0.4    1     3.41          3.43            3.43 / 3.51 / 3.84       4.06 / 3.92 / 3.13               0.90 / 1.01        pass          
tt      0.4    0     3.71          3.67            3.71 / 3.77 / 4.11       5.46 / 5.32 / 4.54               1.07 / 1.34        pass          
ff      0.05   1     2.63          2.61            2.63 / 2.67 / 2.96       5.47 / 5.34 / 4.66               0.69 / 0.89        pass          
ff      0.05   0     2.91          2.86            2.91 / 2.92 / 3.20       6.33 / 6.21 / 5.54               0.84 / 1.17        pass          
ff      0.4    1     2.69          2.66            2.69 / 2.72 / 3.01       5.42 / 5.29 / 4.61               0.70 / 0.89        pass          
ff      0.4    0     2.95          2.91            2.95 / 2.97 / 3.25       6.27 / 6.17 / 5.49               0.84 / 1.17        pass          
======  =====  ====  ============  ==============  =======================  ===============================  =================  ==============

The delay is taken at the later of the word's 50% and the sense enable.
Before the sense enable the word follows its bit line: at 5 fF it passes 50%
on that drift up to 0.65 ns early at ss (the column "word 50%"), which no
read can count on and which makes the delay step between 5 and 7.5 fF (the
first check found the table 0.29 ns short there). The rise transition
(10-90%, median over the reads) includes that drift, which is why it is about
a nanosecond; the word rises sharply once the sense enable fires. The margin
is from the word's 90% to the capture edge, the least over all reads.

Shorter high phases of ``clk1`` (port 1, loads of 5 to 20 fF, clock
transition 0.05 ns):

======  =========  =====  =======  =====================  ============================  ===============
Corner  clk1 high  Reads  Verdict  Latest delay, 5-20 fF  Least margin at 90%, 5-20 fF  same, to 100 fF
======  =========  =====  =======  =====================  ============================  ===============
ss      2.93       14     pass     5.08                   1.05                          0.04           
ss      2.49       2      pass     5.08                   1.49                          0.48           
ss      2.05       2      pass     5.05                   1.97                          0.95           
tt      1.68       14     pass     3.46                   3.97                          3.19           
tt      1.43       2      pass     3.43                   4.26                          3.47           
tt      1.18       2      pass     3.39                   4.55                          3.77           
ff      1.12       14     pass     2.67                   5.34                          4.66           
ff      0.95       2      pass     2.66                   5.53                          4.84           
ff      0.78       2      pass     2.61                   5.74                          5.06           
======  =========  =====  =======  =====================  ============================  ===============

The shorter high phase leaves a longer low phase at the same period, so the
margin grows; at ss 70% of the nominal phase (2.05 ns) still passed, below
the 2.2 ns that the high scan needs (1.8 ns failed there).

Return to zero
--------------

After the edge that captures it, the word returns to zero. How soon depends
on the next read: when it takes the same word, the word falls about 2 ns
sooner at ss (port 1: 2.36 ns against 4.3 to 4.5 ns after the edge at 5 fF;
port 0: 4.18 against 6.2 ns). R30's figures (a one above 90% for 4.0 ns
after the edge at ss, 2.5 ns tt, 1.80 ns ff) came from reads that alternated
between two words. The views take the earliest return of each load:

Times in ns after the rising edge that captures the word: when the word
leaves 90% and when it passes 50% (earliest of each load), the latest pass
at 50% for comparison, and the fall transition of the earliest returns,
twice their time from 90% to 50% (below 50% a return may stall where the
next read begins: once 10.9 ns from 90% to 10% at ff):

======  =====  ====  =======================  ========================  ===================  =================
Corner  Clock  Port  Leaves 90% (5 / 100 fF)  At 50% (5 / 20 / 100 fF)  Latest at 50%, 5 fF  Fall (5 / 100 fF)
======  =====  ====  =======================  ========================  ===================  =================
ss      0.05   1     2.16 / 2.68              2.36 / 2.76 / 4.72        4.52                 0.40 / 4.07      
ss      0.05   0     3.94 / 4.52              4.18 / 4.62 / 6.70        6.21                 0.47 / 4.35      
ss      0.4    1     2.26 / 2.77              2.46 / 2.86 / 4.81        4.74                 0.39 / 4.07      
ss      0.4    0     4.05 / 4.63              4.28 / 4.73 / 6.81        6.31                 0.47 / 4.37      
tt      0.05   1     1.47 / 1.66              1.54 / 1.68 / 2.37        3.03                 0.15 / 1.41      
tt      0.05   0     2.64 / 2.82              2.71 / 2.83 / 3.43        5.07                 0.14 / 1.23      
tt      0.4    1     1.50 / 1.69              1.57 / 1.71 / 2.39        3.04                 0.14 / 1.40      
tt      0.4    0     2.69 / 2.86              2.75 / 2.88 / 3.48        5.09                 0.14 / 1.24      
ff      0.05   1     1.12 / 1.21              1.15 / 1.22 / 1.55        2.27                 0.08 / 0.68      
ff      0.05   0     2.07 / 2.17              2.11 / 2.18 / 2.47        3.47                 0.08 / 0.59      
ff      0.4    1     1.12 / 1.22              1.16 / 1.23 / 1.56        2.19                 0.08 / 0.68      
ff      0.4    0     2.05 / 2.15              2.10 / 2.16 / 2.44        3.47                 0.08 / 0.58      
======  =====  ====  =======================  ========================  ===================  =================

Setup and hold
--------------

R30's constraint benches (the input side of the memory, its bank left out),
at four pairs of clock and data transition and each corner, in ns, the
worst pin of each port for rising / falling data (port 0: ``addr0``,
``din0``, ``wmask0``, ``csb0``, ``web0``; port 1: ``addr1``, ``csb1``). The
views carry each pin group on its own, on clock by data transition:

==================  =============  =============  =============  =============
Pins (rise / fall)  ss 0.15/0.15   ss 0.15/0.5    ss 0.4/0.15    ss 0.4/0.5   
==================  =============  =============  =============  =============
Setup, port 0       -0.31 / -0.27  -0.23 / -0.21  -0.39 / -0.34  -0.32 / -0.28
Setup, port 1       -0.24 / -0.24  -0.16 / -0.17  -0.32 / -0.32  -0.24 / -0.25
Hold, port 0        +0.35 / +0.29  +0.28 / +0.23  +0.43 / +0.37  +0.36 / +0.31
Hold, port 1        +0.29 / +0.26  +0.22 / +0.20  +0.37 / +0.34  +0.29 / +0.27
==================  =============  =============  =============  =============

==================  =============  =============  =============  =============
Pins (rise / fall)  tt 0.15/0.15   tt 0.15/0.5    tt 0.4/0.15    tt 0.4/0.5   
==================  =============  =============  =============  =============
Setup, port 0       -0.22 / -0.17  -0.16 / -0.12  -0.24 / -0.19  -0.19 / -0.15
Setup, port 1       -0.17 / -0.15  -0.12 / -0.09  -0.19 / -0.17  -0.14 / -0.12
Hold, port 0        +0.24 / +0.19  +0.20 / +0.14  +0.27 / +0.22  +0.22 / +0.16
Hold, port 1        +0.21 / +0.16  +0.15 / +0.11  +0.23 / +0.18  +0.17 / +0.13
==================  =============  =============  =============  =============

==================  =============  =============  =============  =============
Pins (rise / fall)  ff 0.15/0.15   ff 0.15/0.5    ff 0.4/0.15    ff 0.4/0.5   
==================  =============  =============  =============  =============
Setup, port 0       -0.17 / -0.11  -0.13 / -0.06  -0.16 / -0.12  -0.13 / -0.08
Setup, port 1       -0.12 / -0.10  -0.09 / -0.04  -0.12 / -0.10  -0.09 / -0.05
Hold, port 0        +0.19 / +0.13  +0.18 / +0.08  +0.19 / +0.13  +0.17 / +0.09
Hold, port 1        +0.14 / +0.12  +0.12 / +0.06  +0.15 / +0.11  +0.13 / +0.06
==================  =============  =============  =============  =============

The kit's view gives +0.103 ns setup and -0.056 ns hold for every pin. As in
R30, every input register sits behind the memory's clock buffer: setups are
negative (-0.04 to -0.40 ns) and holds positive (+0.06 to +0.43 ns), the
largest at ss with a slow clock edge. A slower data edge eases both.

R30 tested all pins in one deck, and at tt the rising hold of ``addr1`` and
``csb1`` came out at the scan's top (1.2 ns): the fine scan failed at an
offset where the coarse one had passed, which R30 put down to the chip
select that toggled beside them. The chip selects now run in decks of their
own and the other pins with both ports selected, so that a chip select that
fails a trial no longer changes what its port's registers do in the trials
after. That was not the whole cause: the same rising hold at
tt and 0.15/0.15 ns passed the coarse scan at +0.20 ns and failed the fine
one there (no transition at all), right at the register's window, and the
rising setup of port 0 at ss and 0.4/0.15 ns passed the coarse scan at
-0.40 ns at its limit of push-out and failed the fine one there by a hair.
The fine scan now also tries one coarse step above the coarse limit and, if
only that passes, scans that step finely too: +0.21 and -0.39 ns. The first
views, written before that, took +0.30 and -0.30 ns, and the check of the
tt view caught the first (the table 0.056 ns above the simulation at a data
transition of 0.3 ns). A fine result above the coarse limit's next step
would be a contradiction, which the Liberty writer refuses; none occurred.
The scans step by 0.1 ns and then 0.01 ns.

Pulse widths
------------

The phase scans of R30 (``make sram-char-phases``), rerun, with 0.01 pF on
every word bit. Each cell is the smallest phase at and above which every
read of the scans passed, with the failing step in parentheses:

=====================  ==============  ==============  ==============
Need (ns)              ss              tt              ff
=====================  ==============  ==============  ==============
``clk1`` high          2.2 (1.8 f)     1.2 (1.0 f)     0.8 (0.6 f)
``clk1`` low           5.3 (5.0 f)     3.8 (3.4 f)     3.0 (2.6 f)
``clk0`` high          4.0 (3.5 f)     2.6 (2.2 f)     2.2 (1.8 f)
``clk0`` low           5.6 (5.3 f)     3.8 (3.4 f)     3.0 (2.6 f)
Design ``clk1`` high   2.93            1.68            1.12
Design ``clk1`` low    6.33            7.58            8.14
Design ``clk0``        9.259 / 9.259   9.259 / 9.259   9.259 / 9.259
=====================  ==============  ==============  ==============

The shaped clock's high phase is 0.73, 0.48 and 0.32 ns (33%, 40% and 40%)
over port 1's need at ss, tt and ff, and its low phase 1.0 ns over the need
at ss. The low phase at tt and ff comes from the new scan below 4.63 ns
(``phase_low_short``). Port 0's high phase passes and fails by turns below
its need at tt and ff, as in R30 (at tt: 2.2 f, 1.8 p, 1.4 f, 1.2 f, 1.0 p,
0.8 f, 0.6 p; at ff: 1.8 f, 1.4 f in one scan and p in the other, 1.2 f,
1.0 p, 0.8 f, 0.6 p), one word failing where the other passes; the view
takes the first phase above every failure, which at 9.259 ns high leaves
port 0 a factor of 2.3 or more. The views carry these needs as
``min_pulse_width`` with no margin added: the scan's step (0.2 to 0.5 ns)
lies between the need and the phase taken.

The needs hold with 0.01 pF on the word. A heavier load needs a longer low
phase: in the check below, the reads at exactly the views' low phase passed
on the bits at 0.0075 pF at every corner and failed on heavier ones (port 0
from 0.035 pF at ss and from 0.015 pF at tt and ff, port 1 from 0.035 pF
at ss and at 0.075 pF at tt and ff). That part of the need is the read arc's delay, which the STA
times against the capture edge; ``min_pulse_width`` does not carry it.

Capacitance
-----------

The capacitance bench of R30 (charge over swing of each pin, the input side
of the memory), rerun: every data, address, mask and select pin loads
4.72 fF at ss, 4.76 to 4.78 fF at tt and 4.86 fF at ff, and the clock pins
1.76, 1.81 and 1.89 fF, where the kit's view gives 6.9 fF for all. The views
carry the worst pin of each bus.

The views
---------

``char/sram_liberty.py`` (``make sram-views``) writes
``build/char/views/sky130_sram_1kbyte_1rw1r_32x256_8_{ss,tt,ff}.lib`` from
the measured.json files of the benches, and reads the kit's Liberty at run
time for pin names, bus types, the memory group and the area (190,712.55
um2). Each view holds:

- the corner: ``nom_voltage``, ``nom_temperature`` and operating conditions
  ``ss_1p60V_100C``, ``tt_1p80V_25C`` or ``ff_1p95V_n40C``;
- ``clk1`` to ``dout1`` and ``clk0`` to ``dout0``: a ``falling_edge`` arc
  with ``cell_rise`` and ``rise_transition`` (a word is low before its read,
  so the falling edge gives no fall), and a ``rising_edge`` arc with
  ``cell_fall`` and ``fall_transition`` for the return to zero, the earliest
  of each load, so that the capture register's hold is timed against it;
  tables on clock transition (0.05, 0.4 ns) by load (0.005, 0.01, 0.02,
  0.05, 0.1 pF);
- ``setup_rising`` and ``hold_rising`` of every input pin group on its
  port's clock, rise and fall, on clock transition (0.15, 0.4 ns) by data
  transition (0.15, 0.5 ns);
- ``min_pulse_width`` high and low on ``clk0`` and ``clk1``, the needs above,
  no margin added;
- pin capacitances; ``max_transition`` 0.5 ns on the data inputs and 0.4 ns
  on the clocks, the largest characterized; ``max_capacitance`` 0.1 pF on
  the word buses, 0.05 pF on ``dout1`` at ss (above);
- no leakage, internal energy or minimum period, which were not simulated.

The writer reads each view in OpenSTA (``sta``) and in the router's timer (with the
kit's LEFs) beside the kit's cells and times a small netlist: a register
launching an address bit of each port, the memory, and a register capturing
a word bit of each port on the port's clock (``clk1`` at 9.259 ns with the
corner's shaped high phase, ``clk0`` at 18.518 ns). Both read all three
views without a warning and time every path: the read (falling edge to the
capture register), its return to zero (hold at the capture register), the
address setup and hold at the memory, and the pulse widths of both clocks.
The sign-off command's liberty check passes all three (below).

Beside the kit's typical view:

=====================================  ==============  ==============  ==============  ==============
Figure                                 ss              tt              ff              kit (tt)
=====================================  ==============  ==============  ==============  ==============
Read, port 1 (5 fF to 0.1 pF)          4.92-5.58 ns    3.38-3.84 ns    2.63-3.01 ns    0.34-0.48 ns
Read, port 0 (5 fF to 0.1 pF)          5.27-5.89 ns    3.66-4.11 ns    2.91-3.25 ns    0.34-0.48 ns
Rise transition                        1.28-1.84 ns    0.90-1.34 ns    0.69-1.17 ns    0.002-0.016 ns
Return to zero at 50%, port 1          2.36-4.81 ns    1.54-2.39 ns    1.15-1.56 ns    --
Return to zero at 50%, port 0          4.18-6.81 ns    2.71-3.48 ns    2.10-2.47 ns    --
Setup                                  -0.40..-0.16    -0.25..-0.09    -0.17..-0.04    +0.103
Hold                                   +0.20..+0.43    +0.11..+0.27    +0.06..+0.19    -0.056
Input / clock capacitance              4.72 / 1.76 fF  4.78 / 1.81 fF  4.86 / 1.89 fF  6.9 / 6.9 fF
``clk1`` high / low pulse              2.2 / 5.3 ns    1.2 / 3.8 ns    0.8 / 3.0 ns    0.8955 ns
``clk0`` high / low pulse              4.0 / 5.6 ns    2.6 / 3.8 ns    2.2 / 3.0 ns    0.8955 ns
=====================================  ==============  ==============  ==============  ==============

The read and its transition come from both clock transitions; the setup
and hold from all four transition pairs. At tt the word comes seven to
eleven times later than the kit's view says, and rises fifty to several
hundred times slower; the inputs' hold is longer than the kit's by 0.17 to
0.33 ns. The sign-off
configuration states this at tt as ``unlike_kit``.

The check of the views
----------------------

``char/check_views.py`` (``make sram-views-check``) simulates each corner
again where the tables took no point: the design-phase bench with a clock
transition of 0.2 ns (between 0.05 and 0.4) and loads of 0.0075, 0.015,
0.035 and 0.075 pF (each between two of the tables'), each address read
twice running on both ports, then one read at each of the views' minimum
pulse widths, high and low, on each port; and the setup and hold benches at
a data transition of 0.3 ns (between 0.15 and 0.5). It interpolates each
table as the STA does and compares. Tolerances: delays within 5% or 0.02
ns, transitions within 25% or 0.02 ns (a word's rise begins on its bit
line's drift, and the 10% point scatters by up to 0.3 ns from read to read
at light loads; 0.3 ns of data transition moves the capture register's
setup by about 0.08 ns at ss), constraints within 0.04 ns (four steps of the
fine scan). Loads above a view's ``max_capacitance`` are not judged, and the
reads at the pulse widths are judged on the bits loaded as the phase scans
load them (0.0075 pF here, 0.01 pF there).

Figures compared at each corner and the largest difference (table minus
simulation) of each kind; every figure passed:

=============================  ======================  ======================  ======================
Figure (count per corner)      ss                      tt                      ff
=============================  ======================  ======================  ======================
Read delay (8)                 0.071 ns (1.3%)         0.011 ns (0.3%)         0.020 ns (0.7%)
Rise transition (8)            0.29 ns (24.4%)         0.067 ns (5.1%)         0.045 ns (6.1%)
Return to zero, 50% (8)        0.037 ns (1.2%)         0.101 ns (4.9%)         0.019 ns (1.3%)
Return's fall transition (8)   0.034 ns (2.2%)         0.211 ns (25.0%)        0.035 ns (7.3%)
Reads at the pulse widths (4)  pass                    pass                    pass
Setup and hold (28)            0.010 ns                0.014 ns                0.013 ns
=============================  ======================  ======================  ======================

At ss the dout1 figures at 0.075 pF lie above that view's
``max_capacitance`` (0.05 pF) and were not judged (7 figures of a kind). The
largest differences sit at the edges of their bounds: the rise transitions
at ss at 7.5 fF (the drift, above), and at tt port 1's return to zero at
0.075 pF, whose table is 0.10 ns later than the simulation (bound 0.103)
with a fall transition 25% slower: between 0.05 and 0.1 pF that return
bends more than linear interpolation follows, on the unsafe side for a hold
check. At the loads of the design's capture registers (5 to 20 fF; the
check's points at 7.5 and 15 fF) the read and the return are within 1.3%
at every corner, the return's fall transition within 5.4%, and the rise
transition within 6.1% at tt and ff and 24.4% at ss.

The first runs of the check failed, and the views changed for it:

- the read delay stepped between 5 and 7.5 fF (table 0.29 ns short at ss):
  at light loads the word crossed 50% on its bit line's drift; it is now
  taken no earlier than the sense enable;
- port 0's return to zero came 2 ns later in the check than in the table,
  whose earliest return needs the same word read twice running: the check
  now reads each address twice running, as the design bench does;
- the return's fall transition (90% to 10%) took 10.9 ns once at ff, where a
  return stalled at the start of the next read: it is now twice the time
  from 90% to 50%, and of the returns that come soonest;
- the rise transitions differed by up to 25% at light loads (above), which
  is why their bound is wider than the delays';
- the tt view's rising hold of port 1 was 0.056 ns above the simulation at
  a data transition of 0.3 ns, from a table point taken a coarse step high;
  that point was scanned again (setup and hold, above).

The check's self-test (``make sram-views-selftest``, under a second, no
ngspice) writes a view from a made-up characterization, compares it with
made-up check runs that agree with it, and then perturbs five tables one at
a time (read delay x1.25, return +0.3 ns, rise transition x2 +0.05 ns,
rising hold of ``addr0`` +0.1 ns, falling setup of ``csb1`` -0.1 ns); each
comparison must fail. Where the real views and check runs exist it does
the same with them, without simulating: every perturbation was caught at
each corner.

The sign-off command
--------------------

``signoff/sram_views.toml`` (kind models) names the three views and, as
``netlist``, the reduced netlist that ``char/sram_liberty.py`` writes beside
them (``build/char/views/sky130_sram_1kbyte_1rw1r_32x256_8.reduced.sp``: the
reduced flat copy wrapped in a subcircuit of the macro's name with the kit's
port names), with ``patience = 2`` and tt's ``unlike_kit`` stating the
measured difference from the kit's view. ``signoff run
signoff/sram_views.toml --out build/char/signoff -j 4`` (nohup, an outer
limit of 170 minutes) ended in 62 minutes with SIGNOFF FAIL:

- lock: pass (2 items); liberty: pass, 18 of 18 items at the three corners
  (OpenSTA reads each view with no complaint, Yosys reads it, conditions,
  pins and tables agree), noting that senses and missing arcs were not
  checked since the Liberty states no function for a memory;
- reference: N/A, since the kit ships no view at ss or ff and tt sets
  ``unlike_kit``; spec, rebuilt, goals, faults: N/A;
- logic: error at each corner, "ngspice had not finished after 60 minutes"
  (``build/char/signoff/models/sky130_sram_1kbyte_1rw1r_32x256_8/*/logic.log``).
  Its decks drive sampled input vectors for 8.43 us at ss, 5.99 us at tt and
  4.74 us at ff (``tran`` to that time, 3.3 ns a step at tt) on the reduced
  netlist. At this netlist's pace (212 ns in 32, 36 and 60 minutes) that is
  about 21, 17 and 22 hours a corner, beyond any time-out; the log shows
  the operating point done and the transient under way when it was stopped;
- arcs: the same error at each corner, pointing at the same logic run.

Unlike R30's trial on the kit's whole netlist, the reduced netlist expands
in minutes, so the run failed on the length of the logic check's vector
walk, not on the expansion. The logic and arcs checks stay unjudged by the
sign-off command for this memory; ``char/check_views.py`` stands in for the
arcs (above).

What was not run
----------------

- The reduced netlist was still not compared with the whole one (R30's
  open item); its 16-row comparison stands: reads within 1%, the return to
  zero 0.46 ns later with more rows whole. Neither netlist has wires.
- No mismatch (Monte Carlo) was simulated. The word's drift before the sense
  enable and the sense amplifier's margin are where it would matter; the
  views take the read no earlier than the sense enable for that reason.
- The shaped clock's high phase is taken from the kit's Liberty of the delay
  chain (2.93, 1.68, 1.12 ns); the chain itself was not simulated, nor its
  spread with the clock tree in place.
- Writes were simulated at the design's port 0 clock only, not at short
  phases; a read and a write of the same word in the same cycle (the
  collision that the write controller holds off) was not simulated.
- The pulse-width needs are steps of the phase scans (0.2 to 0.5 ns apart)
  with 0.01 pF on the word; port 0's high phase passes and fails by turns
  below its need at tt and ff. No minimum period is written: a high and a
  low phase at their needs together were not simulated.
- The check compares one point between the grid points on each axis (clock
  transition 0.2 ns, four loads, data transition 0.3 ns at a clock
  transition of 0.15 ns); constraints at a clock transition between 0.15
  and 0.4 ns were not checked. At tt the return-to-zero table of port 1 at
  0.075 pF is 0.10 ns later than the simulation, at the edge of its 5%
  bound: between 0.05 and 0.1 pF that table bends more than linear
  interpolation follows. The design's loads (5 to 20 fF) are where the
  tables agree within 1%.
- Setup and hold come from the input side of the memory alone, at four
  transition pairs, as in R30.
- Leakage and internal energy were not simulated, so the views carry none.
- This run did not time the block on the views; the layout on them is
  recorded apart (run R31), from the
  characterization record ``char/measured`` as it stood before the two
  constraint points above were scanned again.
