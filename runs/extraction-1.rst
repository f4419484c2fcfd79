extraction-1: the round-trip and skew checks on sign-off's extraction
=====================================================================

Run ``flat-1`` moved the flat timing check to sign-off's extraction, but the
round-trip and skew checks, which build the same flat session, still read each
level's ``6_final.spef``. That is the router's own extraction, and it carries
about 8% more capacitance than the one sign-off makes with OpenRCX. The two
checks therefore timed other parasitics than sign-off and the flat timing
check, and the round trip timed its hops at the slow corner only.

Change
------

Both checks now read sign-off's extraction of every level, ``SS.spef`` in the
slow corner's session and ``FF.spef`` in the fast one's, from the sign-off
configuration that judged the level's final layout. The round trip times
every hop at both corners, prints each corner's slacks and fails on a negative
hop slack at either of them. Its stage count is traced from the netlists as
before. The shared input reader now needs a corner and no longer falls back to
the router's SPEF, so a missing extraction fails the check with the corner,
the level and the folder named. ``--spef LEVEL=PATH`` still replaces the
extraction of a level at both corners (``none`` for no parasitics). Both
checks run their two sessions side by side (``--jobs``, 2 by default), so each
takes under three minutes.

Figures
-------

Both versions ran on the build of run ``clean-6`` (release 1.3), read through
``CHECK_BUILD`` from a folder of links to its ``flow`` and ``signoff`` folders.
In that build the top's final layout is the ECO's patch, so the top's
extraction is that of the ``porgy_vfe_eco`` configuration. The old scripts
were run from a copy of commit 614da5f and gave the figures that run
``clean-6`` recorded::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 301.0 ps
    CHECK skew PASS 26.0 ps slow (top 19.1, partitions up to 13.0); 24.1 ps fast (top 22.3, partitions up to 11.9); 26.9 ps across corners

and after the change::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 314.5 ps slow, 662.0 ps fast
    CHECK skew PASS 28.5 ps slow (top 23.5, partitions up to 12.3); 26.8 ps fast (top 26.8, partitions up to 11.0); 32.1 ps across corners

==================================  ================  ================  =======
Figure (ps)                         Router's SPEF     Sign-off's SPEF   Limit
==================================  ================  ================  =======
Skew at SS                          26.0              28.5              100
Top share at SS                     19.1              23.5              40
Each bank, encoder at SS            13.0, 8.4         12.3, 8.5         40
Clock arrival at SS                 449.7 to 475.7    453.6 to 482.1
Skew at FF                          24.1              26.8              100
Top share at FF                     22.3              26.8              40
Each bank, encoder at FF            11.9, 7.0         11.0, 7.2         40
Clock arrival at FF                 239.9 to 264.0    242.1 to 269.0
Skew across corners                 26.9              32.1              100
Round-trip stages, every bank       6                 6                 8
Worst hop slack at SS               +301.0            +314.5            >= 0
Worst hop slack at FF               not timed         +662.0            >= 0
==================================  ================  ================  =======

The clock reaches the sinks 4 to 6 ps later on sign-off's extraction, as run
``flat-1`` found for the top's clock nets. The top's share of the skew grows
by 4.4 ps at SS and 4.5 ps at FF, and at FF it is the whole skew, while the
spread inside each bank shrinks by about 1 ps and the encoder's grows by
0.2 ps at most. Every figure stays well inside
its limit. The stages that the round trip traced are the same for all four
banks (issue register, crossbar slice, bank input, accumulator macro, bank
output, crossbar slice, encoder input). At SS every hop gained up to 24.1 ps,
except the accumulator macro's read hop (3 to 4), which lost 1.4 ps in every
bank. The worst hop is still u_bank3's last one, from the crossbar slice
``u_xbar.g_slice[3].u_slice.mean[45]`` to ``u_encoder/mean_z_q[13]``, at both
corners.

The flat timing check, whose input reader changed with the others, gave the
figures of run ``clean-6`` again on the same build::

    CHECK flat-timing PASS setup WNS 29.9 ps (func slow), hold WNS 8.8 ps (func fast)

A missing extraction
--------------------

A second build folder pointed ``signoff`` at a copy of the three levels'
``parasitics`` folders (links to the SPEF files) without the bank's
``FF.spef``. Both checks, and the flat timing check through the same reader,
stopped at once with exit 1 (paths shortened)::

    CHECK skew FAIL no sign-off extraction at fast (FF.spef) of vfe_bank in .../bad/signoff/vfe_bank/parasitics
    CHECK roundtrip FAIL no sign-off extraction at fast (FF.spef) of vfe_bank in .../bad/signoff/vfe_bank/parasitics
    CHECK flat-timing FAIL no sign-off extraction at fast (FF.spef) of vfe_bank in .../bad/signoff/vfe_bank/parasitics

An override that names a file which does not exist fails as well
(``CHECK skew FAIL missing ../../nonexistent/x.spef``). With
``--spef vfe_encoder=none`` on the full build, the skew check left the encoder
without parasitics at both corners and failed, with the earliest sink at SS
arriving 71 ps sooner (382.6 against 453.6 ps)::

    CHECK skew FAIL 99.5 ps slow (top 93.8, partitions up to 12.3); 60.0 ps fast (top 56.2, partitions up to 11.0); 99.5 ps across corners [top share 93.8 ps at slow; top share 56.2 ps at fast; no parasitics for vfe_encoder]

Not checked
-----------

In this build each level's ``SS.spef``, ``TT.spef`` and ``FF.spef`` from
sign-off are byte for byte the same file, since ASAP7 has one set of RC rules.
The slow and fast sessions therefore read the same parasitics and differ only
in their Liberty, and a build with a separate extraction per corner was not
tried. The skew and round-trip sessions do not count drivers without
parasitics, as the flat timing check's sessions do, so a partial SPEF would
still go unnoticed in these two checks. The make targets were not run, only
the scripts with ``CHECK_BUILD``, and no build other than that of run
``clean-6`` was timed.
