clean-3: the release run of commit 339f188
==========================================

``make signoff THREADS=8`` ran once from a fresh clone of commit 339f188
(tag ``v1.0``), with HOME unset and the clone placed so that the sign-off
command's lock check found the locked limits, from 18:26 to 20:00 (94
minutes, beside the release bars' runs below). It rebuilt every level from
synthesis, equal to run ``top-8`` (partitions of ``bank-3`` and
``encoder-5``) in DEF and netlist byte for byte, and in GDS but for the time
stamps of its structure records. The make target ended with exit 0.

Verdicts::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN porgy_vfe (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The top's lines that matter::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 160 s
    OPEN  mutants      1 of 2 items passed, 1291 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2409 s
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
    CHECK probes PASS min_gap=22 mean_reads=19441 round trip 6 on every bank, gap at least 22
    CHECK handoff PASS 12 slacks within 0.834 ps of sign-off (at most 1)

Hand-off
--------

``make handoff`` wrote 45 views under ``build/handoff`` (GDS, LEF, Liberty at
SS, TT and FF, netlist and power-aware netlist, SPEF, and six SDC files a
level), with a manifest headed ``# commit 339f188d03c7`` and ``# tree clean``.
Some entries (size in bytes, the first 16 digits of the SHA-256)::

    porgy_vfe/porgy_vfe.gds      137106450  4892c66a51ab6a76
    porgy_vfe/porgy_vfe.lef         273987  e64088d1a1ff9669
    porgy_vfe/porgy_vfe.v          5004538  0079d2e964ad5cd4
    porgy_vfe/porgy_vfe.spef      81324148  3a11d7eaf045c785
    porgy_vfe/porgy_vfe_slow.lib   1012381  1e60d294da35e4aa
    vfe_bank/vfe_bank.gds         27261674  b71ddbc2e042273e
    vfe_encoder/vfe_encoder.gds   31686212  1a8437ac6b44ae34

The manifest also listed its own part file (``MANIFEST.part``, 83 bytes), so
it had 44 lines of views and that one too; the target now leaves the part
file out.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on each level of the same
clone, each into a folder of its own, at 4 threads for the partitions and 6
for the top, the top beside the end of the make run::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL porgy_vfe (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

At a release no item may stay open, so the top's mutants item, which the
pending list holds open in a normal run, fails there.

CI
--

``bash .ci/run`` on a fresh clone of commit 6946122 (documents only after the
release commit), with HOME unset: 12 passed, 0 failed, 14 minutes, beside the
runs above.
