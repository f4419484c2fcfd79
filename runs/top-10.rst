top-10: the top laid out from the folded sources
================================================

Release 2.3 carries STATUS.CLAMPED in the sources instead of as a metal-only
change, and leaves FLUSH_HOLD after its first cycle. Neither touches a
partition, so the partitions' layouts and figures came out as recorded, and
only the top was synthesized and laid out again, from commit 0c4716a's sources
with the flow as it stood (``make signoff THREADS=8`` in the working build).

The routed top met timing in its own run, but only just, and the flat check
across the levels failed:

::

    [INFO FLW-0960] Routed worst slack: setup 1.7, hold 8.2.
    figures: period_ns=1 setup_slack_ns=0.005327 hold_slack_ns=0.008768
    func  slow setup WNS      -3.8 ps  TNS       -11.9 ps  7 failing endpoints
      func slow: u_drain.m_axis_vox_tdata[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1372.9 1376.7 -3.8 (VIOLATED)

The seven endpoints are drain data registers fed from ``m_axis_vox_tready``.
Their port budget counts from the mean clock arrival at the registers. In the
top's own run only the top's registers count, while flat timing takes every
register of the die, and that mean lies inside the encoder's tree, at 509.6 ps
against about 9 ps less at the top. The path itself is fine in the top's run
(+5.3 ps), so the miss is the top's thin margin, not a broken path. The
sign-off command's record item also failed the layout on cell area alone
(6,026.7 um2 against 5,894.9 um2 recorded for release 2.0's top, 2.2% over).

The timing ECO stage now takes a setup margin per level
(``ECO_SETUP_MARGIN``), and the top asks for 20 ps. The base layout is
unchanged, and the stage resized cells on the 90 endpoints under 20 ps:

::

    [INFO RSZ-0094] Found 90 endpoints with setup violations.
    [INFO RSZ-0051] Resized 71 instances: 55 up, 0 up match, 10 down, 6 VT
    [INFO FLW-0961] 70 nets changed by the repair.
    [INFO FLW-0962] After the ECO: setup 16.4, hold 9.4.

==============================  ==============  ================
Figure                          First layout    After the ECO
==============================  ==============  ================
Flow setup / hold, ps           +1.7 / +8.2     +16.4 / +9.4
Sign-off setup / hold, ps       +5.3 / +8.8     +32.5 / +9.4
Flat setup / hold, ps           -3.8 / +8.8     +24.6 / +9.0
Cell area (sign-off), um2       6,026.7         6,027.4
Wire length (sign-off), um      592,091         592,120
==============================  ==============  ================

Both rows of figures were recorded with ``--record`` (size, placement,
routing, slack, power and parasitics) before the release commit. These runs
judged slack, size, placement, routing, power and the flat, round-trip, skew,
SLVT, channel, spare and simulation checks alone. The full sign-off of the
repaired layout, DRC and LVS included, is release run ``clean-12``.
