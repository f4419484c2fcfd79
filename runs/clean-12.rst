clean-12: release run of 2.3
============================

clean-12 rebuilt every level from a fresh ``git clone --no-tags`` of commit
000261f, placed beside the locked limits so that the lock check ran, with
HOME unset and ``make signoff THREADS=8``. Against release 2.2 that commit
folds STATUS.CLAMPED into the sources, leaves FLUSH_HOLD after its first
cycle, ends the bench's ``small`` run with the flush race, lets the timing
ECO stage repair the top's setup to 20 ps, and records the new top's figures.
The run started at 20:58 and the make run ended at 23:16 with exit 0. The
release bars of every level ran beside it, each into a folder of its own,
the top's beside the make run's own top sign-off.

An earlier attempt, clean-11 of commit c1fa39f, was stopped during its
partitions' sign-off, because the trial sign-off of the same layout had
failed the record item on the top's excepted endpoints (1,056 against 1,048
recorded). The next commits recorded them and moved the flush race into the
small run, since the sign-off command's design check takes at most twelve
bench runs and CI had failed the thirteenth.

Sign-off
--------

::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run, with the new layout::

    PASS  bench        16 of 16 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 3946 s
    PASS  drc          3 of 3 items passed, 5530 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: setup_slack_ns=0.032525 hold_slack_ns=0.00941

===============  ==================  ===================  ===============
Configuration    Mutants caught      In control logic     Bars
===============  ==================  ===================  ===============
vfe_bank         28 of 30 (93.3%)    16 of 20 (80.0%)     26 and 14
vfe_encoder      26 of 30 (86.7%)    15 of 20 (75.0%)     26 and 14
porgy_vfe        27 of 30 (90.0%)    17 of 20 (85.0%)     26 and 14
===============  ==================  ===================  ===============

The top's draw comes from its new netlist, and three of its mutants
survive: write data bit 7 of the response buffer inverted on a pop
(``vfe_response_buffer.sv``, line 130), the encoder's weight write flag
inverted behind ``host_wgt_req`` (``vfe_control.sv``, line 432), and
``~beat_offered`` stuck at 1 in the input stage's wake
(``vfe_input.sv``, line 84). No better test was written for them in this
release.

Release bars: vfe_encoder 21:18 to 21:42, vfe_bank 21:20 to 21:45, both
``SIGNOFF PASS``, and porgy_vfe 21:20 to 22:53, ``SIGNOFF PASS porgy_vfe: 30
passed``.

Layouts
-------

The final DEFs of all three levels are byte for byte those of the working
build in which run ``top-10`` made the new top and recorded its figures. The
top's ECO stage repeated exactly::

    [INFO FLW-0960] Routed worst slack: setup 1.7, hold 8.2.
    [INFO FLW-0961] 70 nets changed by the repair.
    [INFO FLW-0962] After the ECO: setup 16.4, hold 9.4.

The hand-off LEF of the top is new with this layout (md5 074a39512590), and
its supply pins passed the hand-off check.

Proofs and own checks
---------------------

::

    equivalence porgy_vfe_layout: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)
    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 323.8 ps slow, 669.8 ps fast
    CHECK skew PASS 39.7 ps slow (top 39.7, partitions up to 9.9); 36.0 ps fast (top 31.1, partitions up to 8.8); 44.7 ps across corners
    CHECK flat-timing PASS setup WNS 24.6 ps (func slow), hold WNS 9.0 ps (func fast)
    CHECK ir PASS VDD 1.01% (top 0.57 + vfe_bank 0.44), VSS 0.93% (top 0.47 + vfe_bank 0.46)
    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.8% (limit 25%)
    CHECK utilization PASS vfe_bank 56.7%, vfe_encoder 59.7% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um (limit 50 um, final)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK idle_power PASS 3.0% (idle 1.369 mW, full load 46.280 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22991 round trip 6 on every bank, gap at least 22
    CHECK eco-mutants PASS caught=18/19 waived=1 every mutant not waived fails the bench in at least one of 12 runs; survivors waived: irq_a_cycle_late
    CHECK bench-periods PASS passed=84/84 periods=7 every run passes at 0.8000, 0.8330, 0.8333, 0.8500, 0.9000, 0.9500, 1.0000 ns
    CHECK handoff PASS 12 slacks within 0.618 ps of sign-off (at most 1)

The scan check shifted all 33 chains. The top's four longest chains hold
1,955 registers each, two fewer than release 2.1's longest, since the
CLAMPED flops are now ordinary flops placed and stitched with the rest.

==============================  ================  ================
Figure                          Release 2.2       Release 2.3
==============================  ================  ================
Top setup / hold, sign-off      +24.4 / +11.9 ps  +32.5 / +9.4 ps
Flat setup / hold               +24.4 / +9.0 ps   +24.6 / +9.0 ps
Skew SS / FF / across           24.4 / 28.8 /     39.7 / 36.0 /
                                28.8 ps           44.7 ps
Idle power                      2.8%              3.0%
Top SLVT share                  7.5%              7.8%
Top synthesized cells           23,913            23,932
Top mutants                     28 of 30, 17/20   27 of 30, 17/20
IR, top VDD / VSS               0.57% / 0.47%     0.57% / 0.47%
==============================  ================  ================

Release 2.2's column is run ``clean-10``, on the metal change's layout.
Nothing failed in this run. The top's three surviving mutants are open.
