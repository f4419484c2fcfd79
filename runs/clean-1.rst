clean-1: every level from a clean checkout
==========================================

This run took commit 9955f36 from a fresh checkout with an empty build folder
through the steps of ``make signoff``: synthesis of the partitions, their flow
to GDS with the ECO step and their slow, typical and fast views, synthesis of
the top against those views, the top's flow to its ECO layout, a whole
sign-off run of each level and the own checks. The layouts came out byte for
byte the same as the development build's (DEF and netlist of all three
levels, and all three synthesized netlists), so the signed-off partitions and
the top of run top-5 rebuild from committed files.

The sign-off command's verdicts::

    SIGNOFF PASS vfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    OPEN  mutants      1 of 2 items passed, 1219 s
    SIGNOFF OPEN porgy_vfe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top ran with ``--record``, and its 21 figures equal the ones already in
``runs/signoff.csv``. Its figures: setup +22.9 ps at SS, hold +6.1 ps, skew of
its own registers 33.2 ps, drop 0.57%, workload power 175.1 mW, utilization
68.6%, 99,714 cells over all levels, aspect ratio 1.5001, and a tile margin of
2.124 cycles per point. The drc check sampled 286 of the die's 1,426 windows.

The own checks (``make checks``, ``make checks-sim``) ran in the development
build on layouts byte for byte equal to these. In the clean checkout itself the
round-trip and skew checks printed the same lines, and the rest were cut off
when that checkout was removed before they ended::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 320.1 ps
    CHECK skew PASS 36.2 ps slow (top 36.2, partitions up to 13.0); 25.9 ps fast (top 25.9, partitions up to 11.9); 42.1 ps across corners
    CHECK flat-timing PASS setup WNS 14.1 ps (func slow), hold WNS 3.4 ps (func slow)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 5.2% (limit 25%)
    CHECK utilization PASS vfe_bank 56.4%, vfe_encoder 59.1% (3_place)
    CHECK channels FAIL 4 channels, widest 28.84 um (limit 12 um)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332
    CHECK scan_shift PASS 33 chains shifted
    CHECK idle_power PASS 2.6% (idle 1.055 mW, full load 40.348 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)

Two items stay open and stand in ``signoff/pending``: the top's mutants (25 of
30 against a bar of 26, all five survivors masked by the logic beside them)
and the channel check (the point store's eastern macro 28.84 um from the west
banks). The idle-power figure is an estimate: it maps the RTL's activity onto
the routed netlists, and its idle clock-tree power comes from activity
propagated from the RTL's clock nets. The flat hold of +3.4 ps at SS is the
thinnest margin of the design.
