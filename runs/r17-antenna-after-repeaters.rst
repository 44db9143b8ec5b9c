R17: antennas after the repeaters
=================================

The layouts of R16 with one change to the top's ECO stage. After the last
slew step puts in repeaters, it repairs antennas with the 30% margin of
global routing and routes again. In R16 the repeater's met4 wire to
``u_quadrant0``'s ``test_mode`` pin was 1% over its antenna ratio at
sign-off, while the flow's own check passed.

The repair put in nine diodes. Nothing else moved:

=========================  ======  ======
Figure                     R16     R17
=========================  ======  ======
Top, setup after ECO       +0.430  +0.430
Top, hold after ECO        +0.103  +0.103
Flat setup, func ss        +0.250  +0.250
Flat hold, func ff         +0.103  +0.103
Flat setup, shift ss       +1.212  +1.212
=========================  ======  ======

``make flat-budgets``, ``make port-clocks`` (worst +0.241 ns at ss) and
the read-data hold check (+0.427 ns at ff) pass on this layout.

The top's whole sign-off run on this layout passed the antenna check and
27 others, DRC, electrical, clocks and slack among them. It failed on LVS
and on the partition's level:

::

   PASS  antenna      1 of 1 items passed, 253 s
   PASS  drc          3 of 3 items passed, 2284 s
   ERROR lvs          11 of 12 items passed, 1203 s
           error inside/trf_quadrant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail trf_quadrant: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL kedougou_trf (not signed off): 28 passed; failed: lvs, levels; not applicable: frozen, rebuilt, faults, record

Both failures come from how the run was set up, not from the layout. The
partition's passing whole run had been made in the clean checkout of
``db9b998``, and its report was copied into this build folder. Its GDS is
the same file, byte for byte, but sign-off ties a GDS to a run of its own.
Without that run the top's power also counts the partitions at zero
(141.7 mW against 167.0), so the run's figures were not recorded. The
next step is a clean ``make signoff`` of this commit, which runs the
partition first in the same folder.
