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

The top's whole sign-off run on this layout was started, and had not
ended when this record was written. Its result is not claimed here, and
the antenna row of ``signoff/pending`` stays until a whole run passes.
