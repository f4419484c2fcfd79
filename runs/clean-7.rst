clean-7: release run of 2.0
===========================

``make signoff THREADS=8`` ran once from a fresh clone of commit 03be04e made
with ``git clone --no-tags`` (the clone held no tag), with HOME unset and the
clone placed so that the sign-off command's lock check found the locked
limits, from 17:54 to 20:08 (134 minutes), exit 0. It laid out both partitions and the top from
the released sources, with the spare groups, and its final DEF and netlists
of all three levels came out byte for byte the same as those of run
``spares-1``.

Verdicts::

    vfe_bank: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    vfe_encoder: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    porgy_vfe: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    equivalence porgy_vfe_layout: Verdict: EQUIVALENT (exit 0)
    equivalence porgy_vfe: Verdict: EQUIVALENT (exit 0)

The top's record check passed 23 of 23 figures against ``runs/signoff.csv``.
The sign-off command flagged no spare cell at any level, and no ``[[allow]]``
entry was added for them. Both equivalence proofs ran with the spare cells in
the final netlist.

Own checks::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 339.6 ps slow, 673.1 ps fast
    CHECK skew PASS 24.4 ps slow (top 23.0, partitions up to 9.9); 28.8 ps fast (top 25.8, partitions up to 8.8); 28.8 ps across corners
    CHECK flat-timing PASS setup WNS 24.4 ps (func slow), hold WNS 9.0 ps (func fast)
    CHECK ir PASS VDD 1.01% (top 0.57 + vfe_bank 0.44), VSS 0.93% (top 0.47 + vfe_bank 0.46)
    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.5% (limit 25%)
    CHECK utilization PASS vfe_bank 56.7%, vfe_encoder 59.7% (3_place)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um (limit 50 um, final)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK scan_shift PASS 33 chains shifted (vfe_bank 6_final 777/777/777/777, 0 lockup latches; vfe_encoder 6_final 859/859/859/856, 0 lockup latches; porgy_vfe 6_final 777/.../859/859/859/856/1955/1955/1955/1953/92, 7 lockup latches)
    CHECK idle_clock_tree PASS 2 (transitions per period on 630 of 630 ungated clock pins in the idle window)
    CHECK idle_power PASS 2.8% (idle 1.297 mW, full load 45.886 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)
    CHECK probes PASS min_gap=22 (first in workload-workload, drained tile 0) mean_reads=22327 round trip 6 on every bank, gap at least 22
    CHECK handoff-gds PASS porgy_vfe.gds holds vfe_bank x4, vfe_encoder x1 as in their own GDS
    CHECK handoff-supply PASS every supply pin shape of porgy_vfe.lef lies on its own net's strap in 6_final.def: VDD 2502 shapes (54 M9 straps as pins), VSS 2502 shapes (54 M9 straps as pins)
    CHECK handoff PASS 12 slacks within 0.618 ps of sign-off (at most 1)

The spare check's lines on the final layouts::

    vfe_bank     9 groups of 36 cells (inv 6, buf 3, nand2 3, nor2 3, aoi22 3, oai22 3, xnor2 3, icg 3, flop 6, tie 3), 9 complete, 9 groups and 324 cells in the record, 0 off their place, 0 pins not tied or not open; worst reach 48.9 um at _18083_ over 16278 cells (planned 49.65 um, limit 50 um)
    vfe_encoder  6 groups of 60 cells (inv 10, buf 5, nand2 5, nor2 5, aoi22 5, oai22 5, xnor2 5, icg 5, flop 10, tie 5), 6 complete, 6 groups and 360 cells in the record, 0 off their place, 0 pins not tied or not open; worst reach 48.3 um at _21024_ over 21101 cells (planned 49.92 um, limit 50 um)
    porgy_vfe    60 groups of 12 cells (inv 2, buf 1, nand2 1, nor2 1, aoi22 1, oai22 1, xnor2 1, icg 1, flop 2, tie 1), 60 complete, 60 groups and 720 cells in the record, 0 off their place, 0 pins not tied or not open; worst reach 49.8 um at load_slew11116 over 40297 cells (planned 49.87 um, limit 50 um)

The round-trip and skew checks read sign-off's extraction of each level at
each corner (``runs/extraction-1.rst``). On the build of clean-6 that moved
the skew from 26.9 to 32.1 ps across corners, and here it reads 28.8 ps.

Release bars
------------

``signoff run signoff/CONFIG.toml --release`` ran on the same clone for each
level, each into its own folder under ``/var/cache``, with 4 threads for the
partitions and 6 for the top::

    release vfe_bank exit 0 at 18:28:07: SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    release vfe_encoder exit 0 at 18:41:10: SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    release porgy_vfe start 19:19:49 (started by hand beside the make's own top run)
    release porgy_vfe ended at 20:22:02: SIGNOFF PASS porgy_vfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release bar was started by hand at 19:19, beside the make's own
run of the top, because started after it, as the script planned, it would
have ended past the time set for landing.

CI
--

``bash .ci/run`` on a fresh clone of 03be04e with HOME unset: 12 passed,
0 failed, 918 s. Its floorplan step ran the spare check on the bank's placed
layout.

Not checked
-----------

The SRAMs are abstract macros with a typical-only view, so DRC and LVS take
them as black boxes and the figures that rest on them are estimates. The
top's DRC samples its windows as the sign-off command chooses. The spare
flops and clock gates sit with their clocks tied low, so no check exercises
them until a change connects them.
