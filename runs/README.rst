Runs
====

Placement runs of every level, from the first synthesized netlists. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and the
locked uncertainty, with ideal clocks and placement wire estimates. Overflow
is the global router's count of overflowing edges after placement. No run
has been routed yet, so no DRC count exists.

==========  ===========  ================  =========  ============  =========  ========  ====  ==============
Run         Level        Stage reached     WNS, ps    TNS, ps       Hold, ps   Overflow  DRC   Area, um2
==========  ===========  ================  =========  ============  =========  ========  ====  ==============
bank-1      vfe_bank     detailed place    +33.6      0             +15.1      0         n/a   9,743
encoder-1   vfe_encoder  detailed place    +60.1      0             +15.9      0         n/a   5,369
encoder-2   vfe_encoder  detailed place    +41.1      0             +14.7      6         n/a   5,347
top-1       porgy_vfe    detailed place    -977.3     -1,921,053    +19.0      n/a       n/a   n/a
top-2       porgy_vfe    detailed place    -1,615.6   -1,516,551    +24.2      220,649   n/a   90,643
top-3       porgy_vfe    detailed place    -408.9     -73,110       +37.5      6,365     n/a   90,580
==========  ===========  ================  =========  ============  =========  ========  ====  ==============

Area is cells, taps and macros (blocks included at the top). The top runs
rest on abstracts of the placed partitions, so their figures are estimates.
Records: ``encoder-2.rst``, ``top-2.rst`` and ``top-3.rst``.
