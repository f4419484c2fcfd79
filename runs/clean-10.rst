clean-10: release run of 2.2
============================

clean-10 rebuilt every level from a fresh ``git clone --no-tags`` of commit
779ed72, placed beside the locked limits so that the lock check ran, with
HOME unset and ``make signoff THREADS=8``. Against release 2.1 that commit
changes the testbench and its ECO patch, so that the bench holds at every
``core_clk`` period from 0.8 to 1.0 ns, adds the bench period check to CI and
to ``make signoff``, copies the 1.2 GHz grade's locked limits into
``signoff/``, and adds the grade's plan, its review and the timing of
release 2.1's layouts at 0.833 ns (``grade-1``). No RTL, constraint, flow
setting or layout of either grade changed. The run started at 09:02 and the
make run ended at 11:17 with exit 0. The release bars of the partitions ran
beside it, and those of the two tops after it, each into a folder of its
own.

Sign-off
--------

::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    porgy_vfe_metal: SIGNOFF PASS porgy_vfe_metal: 31 passed; not applicable: antenna, rebuilt, faults

Every level and the metal change ran the new bench in Verilator at 1.0 ns,
in the bench, coverage, gate simulation and mutant checks. The mutants
reached the same counts as in ``clean-9``:

===============  ==================  ===================  ===============
Configuration    Mutants caught      In control logic     Bars
===============  ==================  ===================  ===============
vfe_bank         28 of 30 (93.3%)    16 of 20 (80.0%)     26 and 14
vfe_encoder      26 of 30 (86.7%)    15 of 20 (75.0%)     26 and 14
porgy_vfe        28 of 30 (93.3%)    17 of 20 (85.0%)     26 and 14
porgy_vfe_metal  28 of 30 (93.3%)    17 of 20 (85.0%)     26 and 14
===============  ==================  ===================  ===============

The metal change's configuration passed its frozen table, goals and record
as before::

    PASS  frozen       11 of 11 items passed, 163 s
    PASS  bench        16 of 16 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 3497 s
    PASS  drc          3 of 3 items passed, 5393 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Its figures are clean-9's: no cell added, removed, moved or resized, 70 nets
rerouted (bound 75), setup +24.4 ps at SS, hold +11.9 ps at FF. The bench's
idle window now starts at 47,270.1 ns, where it started at 47,265.1 ns,
since the bench now puts zero to two idle ``hclk`` cycles before the status
writes and waits out the ``irq`` bound after each. The record item allows
2%. The 12 runs of the patched bench took 7.5 s
in Verilator, against the 40 s that the sign-off command allows.

The partitions passed their release bars (vfe_bank 09:19 to 09:34,
vfe_encoder 09:34 to 09:48), and the tops' are given below.

The bench at seven core periods
-------------------------------

``make check-bench-periods`` ran the 12 runs of the patched bench on the
patched RTL at each period, in the simulator::

    core_clk 0.8000 ns: 12 of 12 runs pass
    core_clk 0.8330 ns: 12 of 12 runs pass
    core_clk 0.8333 ns: 12 of 12 runs pass
    core_clk 0.8500 ns: 12 of 12 runs pass
    core_clk 0.9000 ns: 12 of 12 runs pass
    core_clk 0.9500 ns: 12 of 12 runs pass
    core_clk 1.0000 ns: 12 of 12 runs pass
    CHECK bench-periods PASS passed=84/84 periods=7 every run passes at 0.8000, 0.8330, 0.8333, 0.8500, 0.9000, 0.9500, 1.0000 ns

0.8333 ns is 2.5/3 ns. Each run printed the number of phases, in bins of
100 ps, at which it timed ``irq``, against the number that its core edges
reached. The timed run at 0.833 ns, for example::

    small-small-30-30-1-timing: irq timed at 18 phases of 25: ABORT clear at 0 (0 changes), DONE set at 8 (10 changes), DONE clear at 9 (42 changes), INT_ENABLE write at 3 (4 changes), CLAMPED set at 8 (11 changes), CLAMPED clear at 6 (8 changes)

============================  =====  =====  =====  =====  =====  =====  =====
Run, phases timed of reached  0.800  0.833  2.5/3  0.850  0.900  0.950  1.000
============================  =====  =====  =====  =====  =====  =====  =====
small, timed                  17/25  18/25  3/3    16/25  20/25  15/25  5/5
overflow                      5/25   4/25   1/3    4/25   3/25   4/25   2/5
overflow, late                7/25   9/25   1/3    8/25   8/25   6/25   2/5
abort_pair                    4/25   3/25   1/3    5/25   4/25   4/25   2/5
config                        2/25   2/25   1/3    3/25   3/25   3/25   2/5
reset_core                    2/25   2/25   1/3    2/25   2/25   2/25   1/5
reset_ahb                     1/25   1/25   1/3    1/25   1/25   1/25   1/5
reset_both                    8/25   9/25   1/3    6/25   6/25   8/25   2/5
full                          2/25   3/25   1/3    3/25   3/25   2/25   1/5
workload, commit_race,        0      0      0      0      0      0      0
reset_edge
============================  =====  =====  =====  =====  =====  =====  =====

The workload, the commit race and the reset-edge runs change no ``irq``
source at a known edge. Writes can only reach the phases that the clock
relation gives them (two of five at 1.0 ns, one of three at 2.5/3 ns).

Equivalence and own checks
--------------------------

Both proofs of the change's final netlist passed, and every own check passed
with the figures of clean-9, on the change's layout::

    equivalence porgy_vfe_layout: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)
    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 339.5 ps slow, 673.1 ps fast
    CHECK skew PASS 24.4 ps slow (top 23.0, partitions up to 9.9); 28.8 ps fast (top 25.8, partitions up to 8.8); 28.8 ps across corners
    CHECK flat-timing PASS setup WNS 24.4 ps (func slow), hold WNS 9.0 ps (func fast)
    CHECK ir PASS VDD 1.01% (top 0.57 + vfe_bank 0.44), VSS 0.93% (top 0.47 + vfe_bank 0.46)
    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.5% (limit 25%)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um, 54 left 97.3 um (limit 50 um, final)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe metal 777/.../1955/1957/1955/1953/92, 7 lockup latches)
    CHECK idle_power PASS 2.8% (idle 1.302 mW, full load 45.891 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22857 round trip 6 on every bank, gap at least 22
    CHECK eco-mutants PASS caught=18/19 waived=1 every mutant not waived fails the bench in at least one of 12 runs; survivors waived: irq_a_cycle_late
    CHECK handoff PASS 12 slacks within 0.618 ps of sign-off (at most 1)

The utilization, channels, idle clock tree and both hand-off file checks
passed as in clean-9. The probe check counted 22,857 mean reads, against
22,829 in clean-9, since the bench's runs changed with it.

Layouts
-------

Every final DEF and netlist came out byte for byte the same as clean-9's:

=================  ===================  ===================
Layout             6_final.def sha256   6_final.v sha256
=================  ===================  ===================
vfe_bank           3036364cf8b9         51fa5e378f69
vfe_encoder        ba050f6cc59e         922dec9e7ec1
porgy_vfe          05635b254b93         7c18dd60488b
porgy_vfe metal    fbf0f2f15ad8         c72b65ce7392
=================  ===================  ===================

The hand-off LEF of the top is byte for byte clean-9's (12b696487df9).

Release bars of the tops
------------------------

Both started at 11:17, after the make run::

    release porgy_vfe exit 0 at 12:39:57: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release porgy_vfe_metal exit 0 at 12:41:25: SIGNOFF PASS porgy_vfe_metal: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed its release bar, so nothing of release 2.2 is
open on the pending list.

What was not done
-----------------

CI ran ``.ci/run`` on a clone of 917e9bd, a later commit with documents
only, with HOME empty, beside this run: 15 passed, 0 failed, in 18 minutes.
The grade itself was not built, and the rows of its review that need the
grade's own runs are open.
