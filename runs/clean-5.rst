clean-5: the release run of commit 86ab55e
==========================================

``make signoff THREADS=8`` ran once from a fresh clone of commit 86ab55e,
with HOME unset and the clone placed so that the sign-off command's lock
check found the locked limits, from 02:43 to 04:38 (115 minutes, beside the
release bars' runs below). It rebuilt the partitions and the released top
from the RTL of commit 0c3f6f6 (tag ``v1.1``), patched the top to the new RTL, signed off
every level, and ran the own checks and the hand-off. The make target ended
with exit 2, because two own checks failed (below). The commit is tagged
``v1.2``.

The partitions' final DEF and netlists, their views, and the released top's
final DEF and netlist came out equal byte for byte to those of run
``clean-4``, and the patched top's DEF equal to that of run ``eco-2``. The
patch stage's removed list matched the frozen table (``frozen_except: 159
removed cells listed``).

Verdicts::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS porgy_vfe: 31 passed; not applicable: antenna, rebuilt, faults

The top's figures of the frozen check, against the released top's final DEF:
354 cells added, 159 removed, 0 resized, 0 moved and 1,271 nets rerouted,
with ports, pins, pin order, outline, placement and clock tree kept. Its
setup slack at SS is +5.9 ps and its hold slack at FF +12.2 ps, and its mutant
check caught 28 of 30 over all modules (2 set aside by rule and redrawn) and
17 of 20 in control logic.

Equivalence, after the sign-off runs::

    equivalence porgy_vfe_patch: Verdict: EQUIVALENT (exit 0), patched netlist against the new synthesis netlist
    equivalence porgy_vfe: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1032 s; no-proof no relation between the registers was found

The own checks, in the same build::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 300.0 ps
    CHECK skew PASS 25.6 ps slow (top 18.7, partitions up to 13.0); 24.1 ps fast (top 22.1, partitions up to 11.9); 26.9 ps across corners
    CHECK flat-timing FAIL setup WNS -11.5 ps (func slow), hold WNS 9.1 ps (func fast)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 7.2% (limit 25%)
    CHECK utilization PASS vfe_bank 56.4%, vfe_encoder 59.1% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332
    CHECK scan_shift PASS 33 chains shifted (7 lockup latches at the top)
    CHECK idle_clock_tree PASS 2 (transitions per period on 646 of 646 ungated clock pins in the idle window)
    CHECK idle_power PASS 3.0% (idle 1.405 mW, full load 46.075 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 mean_reads=22327 round trip 6 on every bank, gap at least 22
    CHECK handoff-gds PASS porgy_vfe.gds holds vfe_bank x4, vfe_encoder x1 as in their own GDS
    CHECK handoff-supply PASS every supply pin shape of porgy_vfe.lef lies on its own net's strap in 6_final.def
    CHECK handoff PASS 12 slacks within 0.834 ps of sign-off (at most 1)

The flat session's one failing endpoint, rerun from the same build::

    slack setup -11.5 -11.5 1
    path u_quantizer.clamped_above[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) 1430.8 1442.3 -11.5 (VIOLATED)

Sign-off times the same path from ``u_quantizer.s2_high[1]`` at +5.9 ps on
its own extraction, with 36.8 ps of clock reconvergence credit (an earlier
version of this record gave 51 ps, which the report does not bear out). The
flat session reads the flow's SPEF of the patched top. The cause of the
difference was found later (run ``flat-1``): the router's extraction carries
about 8% more capacitance than sign-off's.

Hand-off
--------

``make handoff`` wrote the views under ``build/handoff`` with a manifest of
46 lines, headed ``# commit 86ab55e05dc9`` and ``# tree clean``. The
partitions' netlists, LEFs and Liberty views have the checksums of run
``clean-4``. Some entries (size in bytes, the first 16 digits of the
SHA-256)::

    porgy_vfe/porgy_vfe.gds       138197488  2cd853265118f1ab
    porgy_vfe/porgy_vfe.lef          278756  48f1a45ef5931da8
    porgy_vfe/porgy_vfe.spef       82929945  45105780624c7bd2
    porgy_vfe/porgy_vfe.v           5031166  559346cf3acf1316
    porgy_vfe/porgy_vfe_slow.lib    1013294  8a2cd8e0a9e6deb4
    vfe_bank/vfe_bank.gds          27261674  705b259690c8c05e
    vfe_bank/vfe_bank.v             2086427  14e89968bc3f71ea
    vfe_encoder/vfe_encoder.gds    31686212  ddb4c8c232fd962c

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on each level of the same
clone, each into a folder of its own, at 4 threads for the partitions and 6
for the top::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS porgy_vfe: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``bash .ci/run`` on a fresh clone of commit 86ab55e, with HOME unset and at
a lower priority beside the runs above: 12 passed, 0 failed.
