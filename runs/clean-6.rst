clean-6: the release run of commit 1416741
==========================================

``make signoff THREADS=8`` ran once from a fresh clone of commit 1416741
made with ``git clone --no-tags`` (the clone held no tag), with HOME unset
and the clone placed so that the sign-off command's lock check found the
locked limits, from 08:18 to 10:23 (125 minutes). It laid the partitions and
the released top out from the released sources, made the ECO's copy of the
sources with ``make eco-source``, patched the top, signed off every level and
the ECO's configuration, and ran the equivalence proofs, the own checks and
the hand-off. The make target ended with exit 0. This is release 1.3.

Sign-off
--------

::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    porgy_vfe_eco: SIGNOFF PASS porgy_vfe_eco: 31 passed; not applicable: antenna, rebuilt, faults

The patched top's frozen, goals and record checks::

    PASS  frozen       7 of 7 items passed, 169 s
            note: placement: frozen.except allows 159 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

==========================  ==============  ==============  =======
Figure                      Released top    Patched top     Bound
==========================  ==============  ==============  =======
Setup, func at SS           +25.3 ps        +25.9 ps        >= 0
Hold, func at FF            +12.1 ps        +12.1 ps        >= 0
Synthesis cells             25,467          23,907
Cells added / removed                       379 / 159       450 / -
Cells moved / resized                       0 / 0           0 / 0
Nets rerouted                               1,284           1,600
Power, workload             175.2 mW        175.2 mW
Mutants, all / control      27 / 17         28 / 17         26 / 14
==========================  ==============  ==============  =======

The patch stage's log and the frozen table agreed::

    [INFO FLW-0989] 31 new registers on scan chains, 0 chains of the top lengthened, 2 lockup latches added.
    frozen_except: 159 removed cells listed, reason matches the patch's counts

The partitions' final DEF and netlists, the released top's final DEF and
netlist, and the synthesis netlists of all three levels came out byte for
byte the same as those of commit 0c3f6f6 (release 1.1), which was built the
same way on this machine beside the development build. The partitions'
hand-off netlists and the top's LEF have the checksums that run ``clean-4``
recorded. The GDS files differ only in their dates.

Own checks
----------

::

    equivalence porgy_vfe_patch: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)
    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 301.0 ps
    CHECK skew PASS 26.0 ps slow (top 19.1, partitions up to 13.0); 24.1 ps fast (top 22.3, partitions up to 11.9); 26.9 ps across corners
    CHECK flat-timing PASS setup WNS 29.9 ps (func slow), hold WNS 8.8 ps (func fast)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 7.3% (limit 25%)
    CHECK utilization PASS vfe_bank 56.4%, vfe_encoder 59.1% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332
    porgy_vfe: 31 new registers, 31 listed by the patch
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe 6_final 808/777/.../1947/1947/1947/1946/92, 9 lockup latches)
    CHECK idle_clock_tree PASS 2 (transitions per period on 647 of 647 ungated clock pins in the idle window)
    CHECK idle_power PASS 3.1% (idle 1.408 mW, full load 46.079 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22327 round trip 6 on every bank, gap at least 22
    CHECK handoff-gds PASS porgy_vfe.gds holds vfe_bank x4, vfe_encoder x1 as in their own GDS
    CHECK handoff-supply PASS every supply pin shape of porgy_vfe.lef lies on its own net's strap in 6_final.def
    CHECK handoff PASS 12 slacks within 0.834 ps of sign-off (at most 1)

The simulation checks ran on the ECO's copy of the sources. The flat check
timed the patched top with one bank and the encoder on sign-off's
extraction. The scan check shifted all 33 chains, the ``scan_in[0]`` chain
through ``u_bank0`` and the 31 new flops at 808 registers.

Hand-off
--------

``make handoff`` wrote the views of the patched top and the partitions under
``build/handoff`` with a manifest of 46 lines, headed
``# commit 1416741ed23e`` and ``# tree clean``. Some entries (size in bytes,
the first 16 digits of the SHA-256)::

    porgy_vfe/porgy_vfe.gds         138233904  d85b030108672e2c
    porgy_vfe/porgy_vfe.lef            278756  48f1a45ef5931da8
    porgy_vfe/porgy_vfe.spef         83039996  239c156a6b9166c9
    porgy_vfe/porgy_vfe.v             5034627  33973a65b269936e
    porgy_vfe/porgy_vfe_slow.lib      1013705  8f8839f73cad81cd
    vfe_bank/vfe_bank.gds            27261674  f30d80e5e995b3d5
    vfe_bank/vfe_bank.v               2086427  14e89968bc3f71ea
    vfe_encoder/vfe_encoder.gds      31686212  9caf65f6addfd10e
    vfe_encoder/vfe_encoder.v         2614954  3ada8523a5150b00

Release bars
------------

``signoff run signoff/CONFIG.toml --release -j 4`` ran on the same clone for
each level and for the ECO's configuration, each into a folder of its own::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS porgy_vfe_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every level and the ECO's configuration passed its release bars, with
nothing open.

The first starts of the two tops' release runs, beside the make run's own
runs of both tops and the CI run below, ran the machine out of memory
(47 GB), and the kernel ended both release runs (exit 137) while the make
run's own runs went on. The ECO's release run was started again at 08:45,
set to be ended first, and was ended again at 08:48. The released top's ran
from 09:53, after the make run's run of it, and the ECO's from 10:22.

CI
--

``bash .ci/run`` on a fresh clone of commit 1416741, with HOME unset and at
a lower priority beside the runs above: 13 passed, 0 failed.
