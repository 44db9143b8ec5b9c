R10: slew and antennas at the top
=================================

Sign-off of the routed top (R08, ``--only timing,layout,logic``) passed
every timing check but failed ``electrical``, with 16 pins over the SDC's
0.75 ns transition limit (worst ``rebuffer9816/A`` at 0.833 ns), and
``antenna``, with 4 nets on via4 at memory address pins (ratio 10.67
against 6). Most slow pins were buffers that timing repair added after the
design-rule repair, and a few antenna repeaters. The memory pins have a
gate area of only 0.06 um2 in the layout's view, so a single via4 on a long
wire broke the ratio.

The top's ECO stage now repairs the design rules on the extracted wires,
places a buffer beside each block pin that the antenna check flags, so that
the long wire ends at a cell input with its own repair, and widens the
drivers of pins still over the limit in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R08)
     - After
   * - Pins over 0.75 ns (sign-off, ss)
     - 16
     - 1, then none in the flow after widening an inv_6
   * - Antenna nets (sign-off)
     - 4
     - 0
   * - Setup / hold, sign-off (ns)
     - +0.544 / +0.113
     - +0.540 / +0.113
   * - Cells / cell area (um2)
     - 31,364 / 294,018
     - 31,384 / 294,153
   * - DRC after the ECO
     - 0
     - 0

Two attempts did not serve and are noted in the script: a 20% slew margin
in up to three repair rounds tripled the pins over the limit, brought back
40 antenna nets and left 498 routing violations; a second plain repair
round left 8 pins (worst 1.32 ns), because the legalizer moved its buffers
far from their loads. One antenna buffer still landed 186 um from its
memory pin; the rule passes there all the same.
