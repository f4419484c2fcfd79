clean-9: release run of 2.1
===========================

clean-9 rebuilt every level from a fresh ``git clone --no-tags`` of commit
97d99f5, placed beside the locked limits so that the lock check ran, with
HOME unset and ``make signoff THREADS=8``. That commit differs from clean-8's
7b65a41 in documents, in ``runs/signoff.csv``, which now holds the metal
change's figures, and in an empty pending list. The run started at 02:45 and
the make run ended at 04:48 with exit 0. The release bars of the partitions
ran beside it, and those of the two tops after it, each into a folder of its
own.

Sign-off
--------

::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    porgy_vfe_metal: SIGNOFF PASS porgy_vfe_metal: 31 passed; not applicable: antenna, rebuilt, faults

The metal change's configuration passed every item, its frozen table, goals
and record included::

    PASS  frozen       11 of 11 items passed, 140 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 3221 s
    PASS  drc          3 of 3 items passed, 4836 s
            note: the deck ran on 286 of the die's 1426 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

Its figures: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 70 (bound 75), setup slack +24.4 ps
at SS, hold slack +11.9 ps at FF, DRC 0, mutants 28 of 30 and 17 of 20
(93.3% and 85.0%). None of the 50 mutants fell in the new logic: the four in
``vfe_regs.sv`` changed LAST_VOXELS, CTRL.FLUSH and the weight window's
decode. The record item compared the run's figures with the rows that
clean-8's build had recorded, and every one was within its tolerance.

The partitions passed their release bars (vfe_bank 03:02 to 03:16,
vfe_encoder 03:16 to 03:29), and the tops' are given below.

Equivalence and own checks
--------------------------

Both proofs of the change's final netlist passed::

    equivalence porgy_vfe_layout: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)

Every own check ran on the change's layout, with the metal record::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 339.5 ps slow, 673.1 ps fast
    CHECK skew PASS 24.4 ps slow (top 23.0, partitions up to 9.9); 28.8 ps fast (top 25.8, partitions up to 8.8); 28.8 ps across corners
    CHECK flat-timing PASS setup WNS 24.4 ps (func slow), hold WNS 9.0 ps (func fast)
    CHECK ir PASS VDD 1.01% (top 0.57 + vfe_bank 0.44), VSS 0.93% (top 0.47 + vfe_bank 0.46)
    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.5% (limit 25%)
    CHECK utilization PASS vfe_bank 56.7%, vfe_encoder 59.7% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um, 54 left 97.3 um (limit 50 um, final)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe metal 777/.../1955/1957/1955/1953/92, 7 lockup latches)
    CHECK idle_clock_tree PASS 2 (transitions per period on 632 of 632 ungated clock pins in the idle window)
    CHECK idle_power PASS 2.8% (idle 1.302 mW, full load 45.891 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22829 round trip 6 on every bank, gap at least 22
    CHECK handoff-gds PASS porgy_vfe.gds holds vfe_bank x4, vfe_encoder x1 as in their own GDS
    CHECK handoff-supply PASS every supply pin shape of porgy_vfe.lef lies on its own net's strap in 6_final.def: VDD 2502 shapes (54 M9 straps as pins), VSS 2502 shapes (54 M9 straps as pins)
    CHECK handoff PASS 12 slacks within 0.618 ps of sign-off (at most 1)

The spare check's line for the top gives the reach as released (60 groups,
49.8 um) and what the change left (54 complete groups, 97.3 um). The scan
check found both used spare flops on the chain of ``scan_in[21]``, 1,957
registers, and shifted every chain. The ECO mutant check
(``make check-eco-mutants``) is younger than this commit and did not run
here.

Layouts
-------

Every final DEF and netlist came out byte for byte the same as clean-8's, and
the partitions' and the released top's also as clean-7's:

=================  ===================  ===================  ================
Layout             6_final.def sha256   6_final.v sha256     Equal to
=================  ===================  ===================  ================
vfe_bank           3036364cf8b9         51fa5e378f69         clean-7, clean-8
vfe_encoder        ba050f6cc59e         922dec9e7ec1         clean-7, clean-8
porgy_vfe          05635b254b93         7c18dd60488b         clean-7, clean-8
porgy_vfe metal    fbf0f2f15ad8         c72b65ce7392         clean-8
=================  ===================  ===================  ================

The GDS files differ from the earlier runs' only as the merge's time stamps
make them differ. The hand-off LEF of the top, written from the change's
layout, is byte for byte clean-7's and clean-8's (12b696487df9).

Release bars of the tops
------------------------

Both started at 04:48, after the make run::

    release porgy_vfe exit 0 at 06:08:01: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release porgy_vfe_metal exit 0 at 06:08:49: SIGNOFF PASS porgy_vfe_metal: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed its release bar, so nothing of release 2.1 is
open.

What was not done
-----------------

CI ran ``.ci/run`` on a clone of 5daf62d, the commit that added the ECO
mutant check, with HOME empty beside this run: 14 passed, 0 failed, in 24 minutes.
