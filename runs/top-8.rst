top-8: the input stage keeps points taken while RUN falls
=========================================================

The bench's new RUN-clear tile (run ``full``) failed on the RTL of 92241fb::

    BENCH FAIL 48810.900 ns: tile 2 voxel 234b8c channel 0: got 0ff4, expected 1032
    BENCH FAIL 50668.900 ns: tile 2 voxel 698cf7 channel 0: got 0c84, expected 0fa3

The controller's take signal follows CTRL.RUN a cycle late and tready a cycle
after that, but the input stage judged each captured beat by the take signal
of the cycle after the handshake, so one or two points taken while tready was
still high were dropped. The input stage now keeps the take signal that set
tready and carries it with the captured beat (two flops). The bench passes
with the source offering throughout, and the top was built again from
synthesis by ``make signoff`` at c472280, with the partitions unchanged.

==========================  ===============  ===============
Figure                      clean-2          top-8
==========================  ===============  ===============
Top cells after synthesis   25,859           25,467
Setup slack at SS (top)     +59.5 ps         +25.3 ps
Hold slack at FF (top)      +6.9 ps          +12.1 ps
Wire length                 574,740 um       599,635 um
Flat timing, setup / hold   +26.4 / +6.8 ps  +26.4 / +9.1 ps
Flat skew across corners    27.3 ps          25.5 ps
==========================  ===============  ===============

The top's whole sign-off run gave every check a pass but mutants (25 of 30,
the same five survivors) and record, whose setup slack and wire length had
moved with the new placement::

    FAIL  record       20 of 23 items passed, 0 s
            fail cell_area_um2: 6025.9, recorded as 6161.6 (within 123)
            fail setup_slack_ns: 0.02534, recorded as 0.059549 (within 0.02)
            fail wire_length_um: 5.9963e+05, recorded as 5.7474e+05 (within 1.15e+04)

The figures were recorded again (sign-off's size, placement, slack and
routing checks with ``--record``). The partitions gave SIGNOFF PASS, and the
own checks passed: round trip 6 cycles for every bank (worst hop +300.9 ps),
skew 24.1 ps SS, 24.0 ps FF and 25.5 ps across corners, IR 1.07% and 0.99%
summed, idle power 2.8% of full load (3.0% with the power split and parasitics of the later idle power script), the probe check (every mean read 6
cycles, every tile 22 cycles from the last update to the first drain request),
the scan shift through 33 chains and the four-state reset check. Global
routing ended with an overflow of 21 in its final congestion report and
detailed routing with no marker.

The probe check was also run on two copies of the RTL with a survivor of the
mutant draw put in by hand. With the crossbar's update-in-slice term compared
with INSERT it failed in every drained tile (21 cycles, against 22), and with
the encoder's root gate on the inverted core clock it failed on every mean read
(registered after 5.5 cycles). The bench itself passes on both, as the mutant
check found: neither changes what a port carries.
