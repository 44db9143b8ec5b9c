R06: partition hold closure and the ECO stage
=============================================

Sign-off of the routed partition (R04) failed hold at ff by 0.020 ns on two
``road_def`` capture registers of lane 1; the flow's hold repair had given
up there (RSZ-9487), since the setup side could not give the slack back.

Three causes were found:

- The capture window is narrow by design: 15% of the period less the setup
  uncertainty, the setup time and 5% derate on 2.3 ns of clock latency
  leaves about 0.05 ns at ff and 0.15 ns at ss, against 0.047 and 0.158 ns
  for the smallest buffer.
- The stages read the constraints before the parasitics, so the
  mean-arrival reference register was chosen without wires; with wires it
  sat up to 0.04 ns off the mean.
- The tree builder had shrunk three clock gates, whose branches then came
  out 15 to 20 ps late at ff only.

The stages now read the constraints after the parasitics, the tree restores
the gates' sizes, and a scripted ECO on the routed database resizes
buffers and inserts delay cells where routing leaves a few picoseconds.

==========  =================  ================
Figure      Before (R04)       After
==========  =================  ================
Setup (ss)  +0.054 ns          +0.014 ns
Hold (ff)   -0.020 ns          +0.009 ns
Cells       18,830             19,047
Cell area   178,130 um2        178,888 um2
DRC         0                  0
==========  =================  ================

Sign-off excerpt, timing, layout, logic and decks::

   PASS  slack        42 of 42 items passed, 60 s
   PASS  drc          3 of 3 items passed, 440 s
   figures: ... setup_slack_ns=0.013969 hold_slack_ns=0.008639 ...

The ECO took one round: 18 buffers resized, one buffer added in front of
``g_lane[1].definition[2]``, 37 nets rerouted.
