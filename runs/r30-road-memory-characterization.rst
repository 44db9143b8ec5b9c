R30: the road memory simulated at ss, tt and ff
================================================

Release 1.2 times the twelve road memories (sky130_sram_1kbyte_1rw1r_32x256_8)
on the kit's only view of them, typical at 1.8 V and 25 C, with a 10%
derate at ss and ff. That view gives a read delay of 0.34 to 0.48 ns after
the falling edge at every input slew. We simulated the memory with ngspice
on the kit's device models (``libs.tech/combined``) and a netlist derived
from the kit's own, at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
-40 C, to write slow and fast views for sign-off. The first results ended
that plan: at ss the memory does not complete a read in the 4.63 ns low
phase of the 108 MHz clock, and it needs a period of 10.5 to 11.0 ns at an
even duty cycle. The characterization stops there, and no view was
written. Release 1.2 stays as it was signed off, on the kit's view.

The scripts are ``char/sram_netlist.py`` (the kit's netlist read, reduced
and split), ``char/sram_decks.py`` (the benches) and ``char/sram_char.py``
(runs and measures), with the targets of ``char/char.mk``
(``make sram-char``). They run outside CI.

The whole netlist
-----------------

The first deck (``char/first_read.py``) was to write two words on port 0
and read them on port 1, at ss, on the kit's whole netlist of 143,910
devices. After 1 hour 51 minutes it had written no output and no waveform,
and we stopped it, so it gave no read delay. The time goes into ngspice's expansion of the netlist before the
analysis starts: every bit-cell device is an instance of a model subcircuit
whose model card depends on the instance's size, so ngspice builds one
model per device. Test decks of bit cells alone, with the kit's ngspice
settings, took 5 s to expand at 256 cells, 69 s at 1,024 and 2,315 s
(0.89 GB) at 4,096, about the 2.5th power
of the size, which puts the whole macro at 3 to 4.6 hours a deck before the
first time step.

The sign-off command meets the same limit. A configuration of kind models
for the memory (trial at tt on the kit's typical view, not committed) ran
its liberty check in 9 s, but its logic and arcs checks stopped at their
time-out with "ngspice had not finished after 30 minutes", still expanding
the kit's netlist, with and without ``vectors`` and ``step_ns``. A memory of
this size can't be judged by that check on the kit's SPICE.

The reduced netlist
-------------------

``char/sram_netlist.py`` flattens the kit's netlist at run time and keeps
whole the two bit-cell rows that the benches address (rows 0 and 127), the
replica and dummy cells and all periphery. Each cell of the other 126 rows
keeps only what its bit lines see: its four access devices, with the gate
at ground (those word lines never rise) and the storage node at the rail of
the stored bit, and the bit-line stub devices of the cell's layout. Equal
devices are merged with a multiplier, and devices with every node on a rail
are left out. The netlist shrinks from 143,910 devices to 12,565. A deck of
160 ns takes 20 minutes at ss and tt, and about an hour at ff, where the
operating point alone took 15 minutes, in 5.4 GB each.

Neither netlist carries wires: the kit's SPICE of the memory is the
schematic, so the array's word lines and bit lines have their devices'
capacitance only. Their wires can only slow the read further.

The reduced netlist could not be compared with the whole one, which does
not expand in a session. A copy that keeps 16 rows whole (rows 0 to 7 and
120 to 127, 21,525 devices) ran the first two reads of the period bench at
tt, for a measure of what the reduction moves:

====================================  ==========  ==========
Port 1 at tt, after the falling edge  2 rows      16 rows
====================================  ==========  ==========
Read at 16 ns, sense enable           3.359 ns    3.385 ns
Read at 9.259 ns, sense enable        3.340 ns    3.338 ns
Read at 9.259 ns, a one at 50%        3.415 ns    3.414 ns
Same, back to 50% after next rise     2.741 ns    3.198 ns
====================================  ==========  ==========

The sense enable and the read word agree within 1%, and port 0's events
to the picosecond. The return to zero after the next rising edge comes
0.46 ns later with 16 rows whole, so the return-to-zero figures of this
record carry that uncertainty, the reduced netlist giving the shorter. Neither comparison is the 3% check against
the whole netlist that a reduction needs, and that check is not done.

How the read works
------------------

The memory precharges in the high phase and reads in the low phase. The
word line and the sense amplifier are self-timed from the falling edge: the
word-line enable waits for the clock, and the sense enable for the replica
bit line and a delay chain. The sense amplifier's output is the read-data
pin, and it returns to zero once the next high phase reconnects the
amplifier to the precharged bit lines. A one on ``dout1`` is therefore
valid from the sense enable until some time after the next rising edge, and
a zero throughout.

At the design's period, 9.259 ns with an even duty cycle, the read of
port 1 gives these times after the falling edge (``period`` bench):

====================================  =========  =========  =========
Event on port 1                       ss         tt         ff
====================================  =========  =========  =========
Word-line enable rises                1.817 ns   1.347 ns   1.130 ns
Sense enable rises                    4.911 ns   3.339 ns   2.617 ns
A one reaches 50% on ``dout1``        4.992 ns   3.415 ns   2.645 ns
Next rising edge                      4.630 ns   4.630 ns   4.630 ns
A one falls below 90% after it        4.018 ns   2.515 ns   1.802 ns
====================================  =========  =========  =========

At ss the sense enable comes 0.28 ns after the next rising edge, so the
word is on the pins only after the edge that should capture it. At tt the
word is there 1.2 ns before that edge and at ff 2.0 ns before it, against
the kit's 0.34 to 0.48 ns after the falling edge, which is five to ten
times too short. After the next rising edge the word stays for 1.80 ns at
ff, where release 1.2's hold check (``make sram-hold``) takes zero.

At ff the operating point of the reduced netlist took over 15 minutes of
gmin stepping, so the ff benches start from their initial conditions
(``uic``). Run both ways, the ff period bench gave the same pass and fail
and the same events to within a picosecond.

The period bench reads the two words on both ports in turn, with an even
duty cycle and a period that shrinks from read to read, and judges each
read at the rising edge that ends it:

=========  ===========  ===========  ===========  ===========
Period     ss port 0    ss port 1    tt (both)    ff (both)
=========  ===========  ===========  ===========  ===========
11.0 ns    pass         pass         pass         pass
10.5 ns    fail         pass         pass         pass
10.0 ns    fail         fail         pass         pass
9.259 ns   fail         fail         pass         pass
8.5 ns     fail         fail         pass         pass
=========  ===========  ===========  ===========  ===========

Each deck reads 10 periods from 16 ns down to 8.5 ns. Every period above
11.0 ns passed at every corner.

With one phase held and the other shrinking (``phase_low`` and
``phase_high`` benches), and with the design's period split unevenly
(``phase_shaped``, ss), each read judged at the rising edge that ends it:

========================================  ===============  ===============
Phase needed by a read                    port 0           port 1
========================================  ===============  ===============
Low phase at ss (high 4.63 ns)            5.6 ns (5.3 f)   5.3 ns (5.0 f)
High phase at ss (low 7.0 ns)             4.0 ns (3.5 f)   2.2 ns (1.8 f)
High phase at tt (low 7.0 ns)             2.6 ns (2.2 f)   1.2 ns (1.0 f)
High phase at ff (low 7.0 ns)             2.2 ns (1.8 f)   0.8 ns (0.6 f)
Low phase at tt and ff (high 4.63 ns)     4.63 ns or less  4.63 ns or less
9.259 ns split at ss, high phases passed  3.6 ns only      2.4 to 3.6 ns
========================================  ===============  ===============

The figure in parentheses is the next step of the scan, which failed.
"Or less" means the smallest step passed. Port 1's high phases at tt and
ff come from a second scan from 1.4 down to 0.6 ns (``phase_short``). Port
0 passes and fails by turns below 2.2 ns at tt and ff in both scans (at tt
it failed at 2.2 ns and passed at 1.8 ns), so its figures there are the
first failure of the scan and no more. So port 1 reads at 9.259 ns at ss with any high phase from
2.4 to 3.6 ns, judged at the edge that ends the read, but port 0 reads
only at about 3.6 ns high, with no margin either way.

Setup, hold and input capacitance
---------------------------------

Every input register of the memory sits behind its internal clock buffer,
so the setup times are negative and the hold times positive. These come
from the input side of the memory alone (the bank left out, which only
loads the control outputs), at 0.15 ns of clock and data transition, in a
coarse scan of 0.1 ns and a fine one of 0.01 ns. A trial passes when the
register takes the new level with at most 10% more clock-to-output delay
than with ample margin. Port 0 is ``addr0``, ``din0``, ``wmask0``, ``csb0``
and ``web0``, port 1 ``addr1`` and ``csb1``, and each figure is the worst
pin of its port:

================================  ===============  ===============  ===============  =================
Pins (rising / falling data)      ss               tt               ff               kit view (tt)
================================  ===============  ===============  ===============  =================
Setup, port 0                     -0.31 / -0.26    -0.22 / -0.17    -0.16 / -0.11    0.103
Setup, port 1                     -0.24 / -0.24    -0.17 / -0.15    -0.12 / -0.10    0.103
Hold, port 0                      +0.35 / +0.28    +0.24 / +0.19    +0.19 / +0.13    -0.056
Hold, port 1                      +0.29 / +0.26    -- / +0.16       +0.14 / +0.12    -0.056
================================  ===============  ===============  ===============  =================

The rising hold of port 1 at tt (``addr1`` and ``csb1``) came out at
1.2 ns, the top of the scan: in the fine scan the trial at the offset that
had passed in the coarse one failed. The judge ends a run at its first
failure and compares each trial's delay with that of the widest trial in
the same deck, and on port 1 the pin under test changes what the port does
from trial to trial. That figure is not valid and the table leaves it out.
The others passed through the fine scan from the coarse scan's edge
upward, and are good to about 0.02 ns.

The input pins load 4.7 fF (ss), 4.8 fF (tt) and 4.9 fF (ff), and the clock
pins 1.8 to 1.9 fF, where the kit's view gives 6.9 fF for both.

The hold matters for the layout of release 1.2. Timed at ff on the kit's
view, the worst hold slack at the memories' input pins is +0.105 ns, at
``u_road_ram_q0_l1.u_sram/addr0[0]`` (612 endpoints). With the simulated
rising hold of +0.19 ns in place of -0.056 ns, that path misses by about
0.14 ns. This is an estimate from the difference of the two figures; no
layout was timed with the simulated hold.

What release 1.2 rests on
-------------------------

Release 1.2 is signed off with the kit's typical view of the memory, and
its sign-off remains valid for that view. The simulations above say that
the view is wrong where it matters: at ss the road words are not on the
memory's pins at the capture edge, the memory's port 0, which serves the
register port, reads at 108 MHz only with a high phase of about 3.6 ns and
no margin, and the input hold is 0.2 to 0.4 ns longer than the view's. The integration notes and
the README say so, and ``signoff/pending`` lists the read at ss under the
project's key ``sram-read``.

Proposed change
---------------

The fix is an architecture change, to be reviewed before any RTL is
written:

- Clock port 1 of each memory with a shaped copy of ``clk`` whose high
  phase is about a third of the period (3.0 to 3.3 ns) and low phase two
  thirds, made from a delay of standard cells and a gate beside each bank,
  and capture the road word in a register beside the memory at the next
  rising edge. The partition then gets the word one cycle later, so the
  latency becomes 31 cycles against the limit of 32, with the frame period
  and the second budget version unchanged. The shaping delay must hold the
  high phase above 2.2 ns at ss and the low phase above 5.3 ns, and both
  limits must be simulated again at ff.
- Run port 0, which serves only the register port, on ``clk`` divided by
  two, so that each access has two cycles, and hold every write and read
  for two cycles in the write controller.
- Characterize the memory at the new phases and write its views, with the
  hold of every input pin as measured, and let hold repair meet it at the
  memory pins.

A review of this proposal (design review, section Review of the road
memory's clocking, MC-1 to MC-8) found three high faults that the change
must take in before any RTL: the high phase is bounded by the capture
beside the memory (at most about 3.4 ns at ss), not by the 5.3 ns low
phase; a chain of delay cells shortens the high phase at ff faster than
the memory's own need, which was never measured at ff; and port 0 on a
divided clock writes a cycle later than its issue, so the write
controller's collision hold must look two words back and be aligned to
the divider. The partition needs an extra stage too, so both levels are
hardened again.

After the review the phase benches ran at tt and ff, and at ss on the
design's period split unevenly (table above). Port 1 reads at 9.259 ns at
ss with high phases of 2.4 to 3.6 ns, judged at the edge that ends the read
without setup or uncertainty, which supports the window of MC-1. Its high
phase needs 2.2 ns at ss, 1.2 ns at tt and 0.8 ns at ff, about 0.55 and
0.36 of the ss figure, which is how delay cells scale (0.52 and 0.36 for
``dlygate4sd3``, 0.65 and 0.42 for inverters by the review's reading of the
kit's views). A chain of inverters that gives 3.0 ns at ss would give about
1.95 ns at tt and 1.26 ns at ff, above port 1's need at both. That answers
the measurement that MC-2 asked for, though the row stays open until the
change is built. Port 0 on the shaped clock would have no margin, which
supports running it at half rate.

Census and clock tree of release 1.2
------------------------------------

The release 1.2 layout, rebuilt from commit ``f22f86a`` with the same cell
counts as R29, was read for two records that the documents lacked.

``make census`` now also sorts the layout's buffers and inverters by the
signal group that they serve, traced along each buffer chain to the pins at
its ends:

==============  =====  =======  =======  ======  =============  =======  ===========
Group           Port   Design   Timing   Hold    ECO, antenna   Cells    Area (um2)
==============  =====  =======  =======  ======  =============  =======  ===========
Map and mask    0      14       756      0       9              779      5,032
Road words      0      119      1,550    3       90             1,762    16,455
Register port   68     208      1,245    635     49             2,205    13,726
Candidates      0      117      2,242    154     15             2,528    24,024
Tracks          65     7        254      0       9              335      2,452
Segment input   147    23       184      157     0              511      5,529
Resets          0      15       30       4       0              49       455
Test            24     42       404      110     30             610      4,488
Other logic     0      279      2,353    0       16             2,648    16,561
All             304    824      9,018    1,063   218            11,427   88,723
==============  =====  =======  =======  ======  =============  =======  ===========

A buffer that serves several groups counts in the first of the list. The
candidates' buses from the partitions to the merge take the most timing
buffers, then the road words. "Other logic" is buffers whose chain ends at
unnamed gates of synthesis or repair at both ends, so their group is not
known.

``make clock-arrivals`` now also gives the clock tree's depth and insertion
delay for each group of sinks:

==========================  ======  ======  ======================  ======================
Sinks of ``clk``            Sinks   Cells   ss min / mean / max     ff min / mean / max
==========================  ======  ======  ======================  ======================
Partition clock pins        4       8-9     3.127 / 3.159 / 3.182   1.141 / 1.153 / 1.158
Memory ``clk0`` pins        12      14-16   5.104 / 5.162 / 5.208   1.861 / 1.892 / 1.918
Memory ``clk1`` pins        12      14-16   5.158 / 5.209 / 5.298   1.869 / 1.896 / 1.938
Top registers               2,738   13-16   4.738 / 5.133 / 5.352   1.743 / 1.856 / 1.973
Input registers of seg_*    161     14      5.139 / 5.163 / 5.192   1.858 / 1.870 / 1.875
Output registers of trk_*   65      13      5.220 / 5.267 / 5.283   1.864 / 1.879 / 1.887
==========================  ======  ======  ======================  ======================

The cells count buffers, inverters, clock gates and the ECO's delay cells
from the ``clk`` pin. Inside a partition its registers sit 2.1 ns after its
clock pin at ss (means 5.246 to 5.315 ns), which is why the top balances
its own registers and the memories to about 5.2 ns. A shallower tree was
not tried, since the read path that it would serve fails on the memory
alone.

What was not run
----------------

- No Liberty view of the memory was written, so the block was not timed
  on measured views, and there is no after figure for the road words'
  slack (before: +0.745 ns flat at ss in R29, on the kit's view).
- The reduced netlist was not checked against the whole one (above).
- The setup and hold were simulated at one clock and data transition
  only. The phase benches cover reads only; writes at short phases were
  not simulated.
- The memory's leakage and internal energy were not simulated.
- The tree builder was not tried with a shallower structure.
