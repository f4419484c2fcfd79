bank-3: the bank signed off
===========================

bank-2 took the bank to GDS with the tree of ``bank-2.rst`` and passed every
sign-off check but ``record``, which had no row yet. Its ECO had repaired one
hold end with eight buffers, but it had timed the routed layout without the
extraction: the extracted parasitics reach the timer only through a SPEF,
which the step did not read, so setup and hold were read with wires at zero::

    [INFO FLW-0960] Routed worst slack: setup 94.8, hold -4.8.
    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

The ECO now writes the SPEF and reads it for each corner, and repairs only
the side that misses. On the same routed database it found nothing to
repair, so bank-3 is the routed layout as the router left it::

    [INFO FLW-0960] Routed worst slack: setup 22.1, hold 9.9.
    [INFO FLW-0963] Nothing to repair.

The whole sign-off run passed and recorded its figures in ``signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS vfe_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================  ==========  ==========  ==========
Slack, ps                          SS          TT          FF
=================================  ==========  ==========  ==========
Setup, func, bank-2                +36.3       +178.5      +253.0
Setup, func, bank-3                +42.7       +179.1      +253.0
Hold, func, bank-2                 +34.2       +20.3       +9.5
Hold, func, bank-3                 +33.3       +19.9       +9.5
=================================  ==========  ==========  ==========

No path misses, so TNS is 0 at every corner and in both modes. The eight
buffers of bank-2 did not move the worst hold end at FF.

=================================  ==========================================
Figure                             bank-3
=================================  ==========================================
Die, core                          133.65 x 130.68 um, 17,393 um2
Utilization (cells, taps, macros)  57.0%
Cells placed, logic cells          16,138, 13,889
SLVT share                         5.8% of the placed cells (limit 25%)
Clock latency, skew, slew          246 ps, 12.3 ps, 27.8 ps
Static IR drop                     0.51% (limit 1%)
Power at the workload              35.5 mW, 30.5 mW of it in the SRAMs
Router and deck markers            0 and 0 (12,385 of the stock classes)
=================================  ==========================================

The SRAMs have only a typical timing view and a fixed power figure, so their
paths, the power and the IR drop are estimates. Hold is 9.5 ps at FF, within
the repair margin of 10 ps, and the top's flat timing may read it a few ps
worse.
