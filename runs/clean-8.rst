clean-8: release run of 2.1
===========================

clean-8 rebuilt every level from a fresh ``git clone --no-tags`` of commit
7b65a41, placed beside the locked limits so that the lock check ran, with
HOME unset and ``make signoff THREADS=8``. It started at 22:27 and the make
run ended at 00:44 with exit 2. The release bars of the partitions ran beside
it, and those of the two tops after it, each into a folder of its own.

Sign-off
--------

::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    porgy_vfe_metal: SIGNOFF FAIL porgy_vfe_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The metal change's configuration passed every check but one, its frozen
table and goals included::

    PASS  frozen       11 of 11 items passed, 214 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for porgy_vfe_metal: run once with --record, and commit it

Its figures: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 70 (bound 75), setup slack +24.4 ps,
hold slack +11.9 ps, DRC 0, mutants 28 of 30 and 17 of 20. The record item
failed because the configuration is new and no development run recorded its
figures before the release commit. That is a miss of the procedure, not of
the layout. It stays open in ``signoff/pending``.

The partitions passed their release bars (vfe_bank 22:47 to 23:03, vfe_encoder
23:03 to 23:16), and the tops' are given below.

Equivalence and own checks
--------------------------

Both proofs of the change's final netlist passed::

    equivalence porgy_vfe_layout: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)

Every own check ran on the change's layout, with the metal record::

    CHECK flat-timing PASS setup WNS 24.4 ps (func slow), hold WNS 9.0 ps (func fast)
    CHECK skew PASS 24.4 ps slow (top 23.0, partitions up to 9.9); 28.8 ps fast (top 25.8, partitions up to 8.8); 28.8 ps across corners
    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 339.5 ps slow, 673.1 ps fast
    CHECK ir PASS VDD 1.01% (top 0.57 + vfe_bank 0.44), VSS 0.93% (top 0.47 + vfe_bank 0.46)
    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.5% (limit 25%)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um, 54 left 97.3 um (limit 50 um, final)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe metal 777/.../1955/1957/1955/1953/92, 7 lockup latches)
    CHECK idle_power PASS 2.8% (idle 1.302 mW, full load 45.891 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22829 round trip 6 on every bank, gap at least 22
    CHECK handoff PASS 12 slacks within 0.618 ps of sign-off (at most 1)

The spare check's line for the top gives the reach as released (60 groups,
49.8 um) and what the change left (54 complete groups, 97.3 um). The scan
check found both used spare flops on the chain of ``scan_in[21]``, now 1,957
registers, and shifted every chain.

Release 2.0 rebuilt
-------------------

The released top (the ECO stage's final layout) and both partitions came out
byte for byte the same as clean-7's on this machine:

===========  ===================  ===================
Level        6_final.def sha256   6_final.v sha256
===========  ===================  ===================
vfe_bank     3036364cf8b9         51fa5e378f69
vfe_encoder  ba050f6cc59e         922dec9e7ec1
porgy_vfe    05635b254b93         7c18dd60488b
===========  ===================  ===================

The metal change's DEF was the same as the development run metal-1's. The
hand-off LEF of the top, written from the change's layout, is byte for byte
clean-7's, so pins, pin order and outline reach integration unchanged.

Release bars of the tops
------------------------

Both started at 00:44, after the make run::

    release porgy_vfe exit 0 at 02:16:47: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release porgy_vfe_metal exit 1 at 02:17:31: SIGNOFF FAIL porgy_vfe_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The released top passed its release bar. The change's bar failed on the
same record item alone.

What was not done
-----------------

The metal configuration's record rows (21 figures) were written after the
run from its build, by a run with ``--record`` and ``--only`` the checks
that give the main figures (02:00 to 02:19), and committed. That run's
goals item reported errors because it left out the frozen check that gives
the cell counts, which the full run had passed. No sign-off run of the configuration at a
commit that holds the row was made, so the record item stays open. CI ran
``make ci`` on a clone of fb60444 (13 passed, 0 failed, 21 minutes at four
threads beside this run), not through ``.ci/run``.
