encoder-5: the encoder signed off
=================================

The encoder was laid out from its synthesis after the weight selection was
rewritten (18,311 cells), at 81.0 x 130.68 um with the weight macros 2 um
apart (``encoder-3.rst``). Every stage ran on its own database. The ECO found
nothing that missed after extraction and passed the routed database on
unchanged::

    [INFO FLW-0960] Routed worst slack: setup 15.0, hold 9.1.
    [INFO FLW-0963] Nothing to repair.

The whole sign-off run passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS vfe_encoder: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================  ==========  ==========  ==========
Slack, ps                          SS          TT          FF
=================================  ==========  ==========  ==========
Setup, func                        +33.1       +159.3      +208.1
Hold, func                         +29.2       +16.7       +8.8
=================================  ==========  ==========  ==========

No path misses, so TNS is 0 at every corner and in both modes.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Die, core                          81.0 x 130.68 um, 10,541 um2
Utilization (cells, taps, macros)  60.1%
Cells placed, logic cells          20,866, 18,306
SLVT share                         5.2% of the placed cells (limit 25%)
Clock latency, skew, slew          244 ps, 8.5 ps, 27.4 ps
Static IR drop                     0.18% (limit 1%)
Power at the workload              15.7 mW
Router and deck markers            0 and 0 (15,033 of the stock classes)
=================================  ==========================================

The weight macros have only a typical timing view and power figure, so their
paths, the power and the IR drop are estimates. Hold is 8.8 ps at FF, within
the margin of 10 ps that repair aimed at. The top's flat timing may read hold
inside the block a few ps worse than this run.
