flat-1: the flat timing check against sign-off on the patched top
=================================================================

In the build of run ``clean-5`` the flat timing check failed setup at SS in
functional mode by 11.5 ps on one endpoint, the new clamp flag
``u_quantizer.clamped_above[0]`` from ``u_quantizer.s2_high[1]``, while
sign-off timed the same path at +5.9 ps. Both lie wholly inside the top, so
the partitions play no part. We reran both sessions on that endpoint with
full clock paths, loads, slews and input pins: the flat one as
``scripts/flat_sta.tcl`` builds it, and one that reads what sign-off's timing
run read (its layout database, its extraction of the top, the same Liberty
list and the functional SDC). The second gave sign-off's report to the
tenth of a picosecond.

Cause
-----

The two sessions agree on everything but the parasitics. The clock
uncertainty (30 ps), the derates (0.95 and 1.05 on cells and nets, 0.90 and
1.10 on the SRAMs), on-chip variation with reconvergence pessimism removal,
and the clock tree are the same in both. The credit for reconvergence
pessimism is 36.8 ps in sign-off and 36.5 ps in the flat session (the run
record of clean-5 gives 51 ps, which its report does not bear out). The
flat check read each level's ``6_final.spef``, which the router's own
extraction writes, while sign-off extracts every level's final layout again
with OpenRCX and its own via resistances. Over all nets of each level the
router's extraction carries more capacitance:

===========  ======  =====================  ================
Level        Nets    Median ratio per net   Ratio of totals
===========  ======  =====================  ================
porgy_vfe    44,888  1.136                  1.082
vfe_bank     17,245  1.136                  1.076
vfe_encoder  23,767  1.139                  1.084
===========  ======  =====================  ================

The 305 nets that the patch added are no exception (median 1.114, totals
1.104), and the patch stage's ``6_final.spef`` holds every net with the values of
the extraction that it ran after the incremental route (``7_patch.spef``). Nothing is stale or
missing there, so the patch stage needs no change.

Along the path the heavier loads slow the data cells, while the clock tree
nets come out with less wire delay in the router's extraction, which moves
both clock edges earlier:

========================================================  ==========  ===========  ==========
Point (times in ps, loads in fF)                          Sign-off    Flat before  Difference
========================================================  ==========  ===========  ==========
Launch clock at ``s2_high[1]/CLK``                        499.7       494.6        -5.1
``s2_high[1]`` CLK to QN, load 5.10 / 5.50                91.6        94.3         +2.7
``_35983_`` (OA331x1), load 4.37 / 5.02                   59.1        62.9         +3.8
Released logic, QN to ``rebuffer20459/Y``                 717.7       728.9        +11.2
Patched gates, ``eco_217`` to the D pin                   214.4       218.8        +4.4
``eco_210`` (OR4x2), load 10.10 / 10.69                   36.6        37.9         +1.3
Wire ``eco_210/Y`` to ``eco_209/A``                       6.5         6.8          +0.3
Data arrival                                              1431.8      1442.3       +10.6
Capture clock at ``clamped_above[0]/CLK``                 1446.7      1439.9       -6.8
Clock uncertainty                                         -30.0       -30.0        0
Reconvergence pessimism                                   +36.8       +36.5        -0.2
Library setup time                                        -15.9       -15.6        +0.2
Data required                                             1437.6      1430.8       -6.8
Slack                                                     +5.9        -11.5        -17.4
========================================================  ==========  ===========  ==========

About 11 of the data path's 16 ps lie in released logic that the patch did
not touch. With sign-off's extraction of every level and nothing
else changed, the flat session times the path at +5.9 ps, the same figure
as sign-off.

Fix
---

The flat check now reads sign-off's extraction of every level, SS for the
slow corner and FF for the fast one, and fails where one is missing. The
``--spef`` option still replaces it. The flat session also states the
analysis that sign-off sets (on-chip variation, reconvergence pessimism
removal, recovery and removal checks, gated clock checks), which were
already the timer's defaults, so no figure moved through them. Every
session counts the drivers that have loads but no parasitics, and any such
driver fails the check, because a net missing from a stale or partial SPEF
is timed with its pin loads alone and reads fast. ``CHECK_BUILD`` points the
check at a build other than the work tree's own.

The roundtrip and skew checks, which share the flat session, still read
the router's SPEF.

Figures
-------

The check before and after the fix, on the builds of runs ``clean-5`` and
``clean-4`` (slack in ps)::

    CHECK flat-timing FAIL setup WNS -11.5 ps (func slow), hold WNS 9.1 ps (func fast)
    CHECK flat-timing PASS setup WNS 5.9 ps (func slow), hold WNS 8.8 ps (func fast)

=======  ============  ============  ===========  ===========  ==========
Build    Mode, corner  Setup before  Setup after  Hold before  Hold after
=======  ============  ============  ===========  ===========  ==========
clean-5  func, slow    -11.5         +5.9         +29.2        +29.2
clean-5  func, fast    +228.9        +228.4       +9.1         +8.8
clean-5  shift, slow   +144.4        +167.0       +47.8        +47.9
clean-5  shift, fast   +577.5        +587.5       +16.0        +15.3
clean-4  func, slow    +26.4         +30.6        +29.2        +29.2
clean-4  func, fast    +228.7        +229.0       +9.1         +8.8
clean-4  shift, slow   +172.7        +189.0       +40.8        +40.5
clean-4  shift, fast   +591.9        +599.2       +14.6        +14.4
=======  ============  ============  ===========  ===========  ==========

Release 1.1's flat figures (setup +26.4 ps, hold +9.1 ps) still pass under
the fixed session, which gives +30.6 ps and +8.8 ps on the same build. The
worst flat hold of +8.8 ps in both builds equals the encoder's sign-off
hold slack at FF.

The changed check was run on three bad inputs from the clean-5 build: sign-off's
top SPEF with four times the capacitance on ``eco_net_240`` (driven by
``eco_210/Y``), the same SPEF without that net, and the layouts without
sign-off's folder.

==================  =====================================================
Input               Result
==================  =====================================================
Slowed net          FAIL, setup WNS -77.3 ps (func slow) on the same
                    endpoint
Missing net         FAIL, "1 loaded drivers without parasitics, such as
                    eco_210/Y" in all four sessions, setup +14.4 ps
No sign-off folder  FAIL, missing ``SS.spef`` of every level
==================  =====================================================

The missing net shows the hazard that the count guards against: without it
the path reads 8.5 ps faster than with it.

Not checked
-----------

Sign-off reads its own copies of the SEQ Liberty files, in which ten
``when`` conditions of the clock gates are blank. The flat session reads
the kit's files. No figure above moved through it, but it was not followed
up for other paths. Why the router's extraction reads more capacitance than
OpenRCX (coupling threshold, cut resistances or the extraction model) was
not traced. The typical corner, the roundtrip and skew checks on sign-off's
extraction, and ``make check-flat-timing`` from a work tree's own build were
not run.

Clock gates in shift mode
-------------------------

A second session, built the same way, found one more difference. Sign-off
reads its own copies of the kit's sequential libraries, without the
condition on the clock gates' CLK to GCLK arcs (``when`` ENA or SE), while
the flat session read the kit's files. With the condition, OpenSTA passes
no clock edge through a gate whose enable is held, so in shift mode the flat
session left some registers behind the gates untimed, among them the
encoder's scan hold path ``u_encoder/upd_data[35]`` to ``[37]/SI``. The flat
sessions now read copies without the condition, written under
``build/checks/lib``, and the check fails when a kit file holds no such
condition. On the build of run ``clean-5``:

================  ==========  =========
Shift, hold       Before      After
================  ==========  =========
SS                +47.9 ps    +29.2 ps
FF                +15.3 ps    +8.8 ps
================  ==========  =========

Every other figure of the table above stayed as it was. A copy of the kit's
libraries with the condition already removed made the check fail with "no
clock gate condition found".
