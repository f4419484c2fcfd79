clean-4: the release run of commit 0c3f6f6
==========================================

``make signoff THREADS=8`` ran once from a fresh clone of commit 0c3f6f6,
with HOME unset and the clone placed so that the sign-off command's lock
check found the locked limits, from 23:26 to 01:07 (101 minutes, beside the
release bars' runs below). It rebuilt every level from synthesis. The make
target ended with exit 0, and the commit is tagged ``v1.1``.

Before the run, the two mutants that had survived because they change only
when the drain starts and how long a weight access takes were run again from
the mutant check at commit fa5db18, in the compiled bench that check builds
(``mutants/runs/NUMBER.log.cmd`` and the workload and small runs with
``+signoff_mutant=N``). Both fail there now::

    mutant 20, small run: BENCH FAIL timed tile 15 (timing tile 2, 3 points): beat 0 offered at edge 113, 1 edges before its edge 114
    mutant 23, workload run: BENCH FAIL weight write of 8300 completed at hclk edge 265, expected 266: 8 wait states, expected 9

Mutant 20 passes the workload run, which has no timed tile, and fails the
small run with 11 misses. Mutant 23 fails both, 65 times in the workload run
and 214 times in the small run, 85 of them in timed tiles.

Verdicts::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's lines that matter::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 286 s
    PASS  mutants      2 of 2 items passed, 1618 s
            all: 90 % (at least 85), 27 of 30 caught
            control: 85 % (at least 70), 17 of 20 caught
    PASS  ir           2 of 2 items passed, 800 s
            note: static, with ideal supplies: VDD at the 1944 points of power.sources; VSS at the 1944 points of power.sources
    PASS  drc          3 of 3 items passed, 3017 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

The own checks, in the same build::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 300.9 ps
    CHECK skew PASS 24.1 ps slow (top 17.2, partitions up to 13.0); 24.0 ps fast (top 21.1, partitions up to 11.9); 25.5 ps across corners
    CHECK flat-timing PASS setup WNS 26.4 ps (func slow), hold WNS 9.1 ps (func fast)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 7.2% (limit 25%)
    CHECK utilization PASS vfe_bank 56.4%, vfe_encoder 59.1% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332
    CHECK scan_shift PASS 33 chains shifted (7 lockup latches at the top)
    CHECK idle_clock_tree PASS 2 (transitions per period on 634 of 634 ungated clock pins in the idle window)
    CHECK idle_power PASS 3.0% (idle 1.375 mW, full load 46.033 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 mean_reads=19942 round trip 6 on every bank, gap at least 22
    CHECK handoff-gds PASS porgy_vfe.gds holds vfe_bank x4, vfe_encoder x1 as in their own GDS
    CHECK handoff-supply PASS every supply pin shape of porgy_vfe.lef lies on its own
        net's strap in 6_final.def: VDD 2502 shapes (54 M9 straps as pins), VSS 2502 shapes
    CHECK handoff PASS 12 slacks within 0.834 ps of sign-off (at most 1)

Against run ``clean-3``, the layouts are those of run ``top-8`` with the M9
straps of run ``top-9`` as supply pins. The hand-off netlist and the top's
slow Liberty view have the checksums that ``clean-3`` recorded, and the SPEF
has the same size, with a new date in its header. Every figure of the own
checks is the same as in ``clean-3``.

Hand-off
--------

``make handoff`` wrote the views under ``build/handoff`` with a manifest of
46 lines, headed ``# commit 0c3f6f6854f8`` and ``# tree clean``. Some
entries (size in bytes, the first 16 digits of the SHA-256)::

    porgy_vfe/porgy_vfe.gds      137114954  ef8689a4c5ef5760
    porgy_vfe/porgy_vfe.lef         278756  48f1a45ef5931da8
    porgy_vfe/porgy_vfe.v          5004538  0079d2e964ad5cd4
    porgy_vfe/porgy_vfe.spef      81324148  e33b107f6c64d102
    porgy_vfe/porgy_vfe_slow.lib   1012381  1e60d294da35e4aa
    vfe_bank/vfe_bank.gds         27261674  4170f553bb5d3de8
    vfe_encoder/vfe_encoder.gds   31686212  33c12a00e78a75a3

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on each level of the same
clone, each into a folder of its own, at 4 threads for the partitions (from
the end of their layouts) and 6 for the top (beside the make run's top
sign-off)::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level passed its release bars, with nothing open.
