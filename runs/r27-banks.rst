R27: memory banks in the arms, at the 8.0 mm2 box
==================================================

The central-hub candidates of R24 failed because both pairs' windows, the
memories' port 0 and the far memories' words all crossed the hub, while
the hub's own rows sat in the same place. This arrangement keeps the
windows out of every corridor. Both pairs stand in the southwest quarter
and face each other across a hub band, so that their windows open straight
into the hub, and the twelve memories stand in two banks of two columns and
three rows, one in each arm of the L (floorplan notes). Only the road
words, the register port and the port-1 addresses travel, beside the
northwest pair and through the southeast arm.

Each candidate ran in a build folder of its own (a clone of the project
with ``build`` linked to a fresh folder), on the release's synthesized
netlist and partition, with the plan script ``scripts/floorplan_bank.py``
at the settings listed. The last one is commit ``e797dce``. Every box is
the largest under the specification's 8.0 mm2 at the southeast bank's
height, 7.997 to 7.999 mm2.

Results
-------

Figures are the flow's own (slow corner for setup, fast for hold), and
corridor counts the router's nets across the plan's cuts (``make
corridors``, or the same count taken on the candidate's global routing).

===  ==========================================  =======  ========  ==================  ===================================
No.  Change                                      Placed   Global    Detailed route,     Corridors and what failed
                                                 WNS      route     ECO
===  ==========================================  =======  ========  ==================  ===================================
1    southeast bank on the notch's line,         -0.354   failed    --                  the band's east half: 2,267 nets on
     density 0.50                                                                       1,578 tracks, up to 154%
2    density 0.35                                -3.496   failed    --                  up to 369% at u_quadrant3's corner,
                                                                                        by the bank
3    southeast bank 314 um east of the line      -0.116   +0.467    stopped: 1,400 to   word of 2,178 um
                                                                    3,200 violations
                                                                    after 27 passes
4    bank 250 um east, 50 um pin channels,       -0.436   +0.054    +0.010 / 0 DRC;     east of the northwest pair 65%,
     northwest pair 30 um west                                      ECO +0.180, +0.054  southeast word channel 62%
5    northwest pair 30 um lower (track pins      -0.563   -0.258    +0.439 / 0 DRC;     the gap under the notch's corner
     under the notch's corner)                                      ECO +0.155, +0.105  122%
6    to 11: the channels beside and inside the   -0.33    +0.25     0 DRC; ECO +0.15    each at 54 to 70% in one run or
     northwest pair, the bank's columns, the     to       to        to +0.41            another; the channels' counts moved
     word channels and the shared strips         -1.64    +0.76                         by up to 5 points between runs
     balanced, one change at a time
12   the review's fixes (floorplan notes,        -1.196   +0.445    +0.225 / 0 DRC;     every cut at or under 59%
     design review BK-1 to BK-8)                                    ECO +0.228, +0.101
===  ==========================================  =======  ========  ==================  ===================================

Candidates 1 and 2 placed the hub in the band at the density asked and
failed global routing where the southeast bank's traffic met the band::

   [WARNING GRT-1285] 2267 nets must cross the edge of the area from (690.0, 531.3) to
   (1083.3, 945.3) um, but at these settings the router counts 1578 tracks across it
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to
   369% near (1186.8, 510.6) um

Candidate 3 moved the bank east, which opened a 443 um gap east of
u_quadrant3 and routed globally with no overflow. Detailed routing then
stalled between 1,400 and 3,200 violations: the hub's cells stood against
the partitions' pin edges, and the pins could not be reached. Candidate 4
kept a 50 um pin channel free of cells along both pairs' pin edges, and
detailed routing converged in four passes (13,110, 6,135, 230, 0). It went
through the ECO, flat timing, the second budget version's check and the
port clocks, all passing. A sign-off run of its layout and timing groups passed
every timing check and failed three others on one fault of the flow: the
reset branch's buffer and its net had the same name, which the netlist
cannot hold. The net now has its own name.

Candidates 5 to 11 balanced the channels. The router sends traffic where it
is shortest, so the channel inside the northwest pair, under the bank's
gap, took the port-1 addresses and 10 to 55 nets in all, and the east side
took the bank's port 0, which runs to the register file at the band's east
end. The changes, each with its reason in the plan script: the west column
of the northwest bank mirrored, so that both columns show their port-1
side pins to the outer channels; the bank moved west; the shared strips at
90 um, which lowered the notch's line by 13.6 um and widened the box by
12.4 um; the southeast word channel at 79 um; and the pair placed 45 um
west of the quarter's middle, with a 14.72 um channel. At the ceiling the
three channels past the northwest pair have 571 tracks for 308 to 350
routed nets, 54 to 61%, so a channel's count moves by a few points with
any change nearby.

Candidate 12 took the design review's findings (doc/design_review.rst,
BK-1 to BK-8): the southeast bank 30 um west, so that the top row's words
stay under 2,125 um measured along the top channel; the model with the
bank's port 0 and its clock, reset and scan on the east side; and a cut for
the top channel. Every cut then holds in the model and in the router's
count:

==========================  ======  =====  ====  ======  ====
Cut                         Tracks  Model  Use   Routed  Use
==========================  ======  =====  ====  ======  ====
Past the northwest pair     571     321    56%   324     57%
West of the northwest pair  179     105    59%   96      54%
Northwest pair channel      30      0      0%    15      50%
East of the northwest pair  362     216    60%   213     59%
Southeast word channel      307     128    42%   179     58%
Southeast top channel       123     64     52%   64      52%
==========================  ======  =====  ====  ======  ====

Its flat timing gave setup +0.250 ns and hold +0.103 ns, the second budget
version held in all four contexts (road words at most 74.7% of the period
against 80%), and the port clocks passed. Run at seven threads and at
eight, its global routing came out the same to the byte.

What was not run
----------------

Only candidates 4 and 12 had a sign-off run, candidate 4 of its layout and
timing groups only, candidate 12 of the top's slew and slack after the ECO
fix of R28. IR drop, DRC and LVS of the banks outline were first measured
in the sign-off run R28. Flat timing, the budget check and the port clocks
ran on candidates 4, 5 and 12 and on three of candidates 6 to 11, and
passed on all of them; the others stopped after global or detailed
routing. The counts of candidates 6 to 11 were taken on their global
routing with the plan script of their own settings, and their scripts
were not committed one by one: the settings in the table are their
differences.
