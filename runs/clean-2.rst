clean-2: every level from a clean checkout, with lockup latches and the point store facing west
===============================================================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 42543c0 with an
empty build folder, in 69 minutes: synthesis of the partitions, their flow to
GDS with the ECO step and their slow, typical and fast views, synthesis of the
top against those views, the top's flow to its ECO layout, a whole sign-off
run of each level and the own checks. The synthesized netlists and the final
DEF and netlist of every level came out byte for byte the same as the
development build's (runs bank-3, encoder-5 and top-7).

The sign-off command's verdicts::

    SIGNOFF PASS vfe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vfe_encoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    OPEN  mutants      1 of 2 items passed, 1276 s
    SIGNOFF OPEN porgy_vfe (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, whose folder has no locked
limits beside it to compare with; in the development run of the same files
(top-7) it passed. The top's record check passed against the figures written
after top-7.

The own checks::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 294.2 ps
    CHECK skew PASS 26.9 ps slow (top 23.6, partitions up to 13.0); 23.2 ps fast (top 20.5, partitions up to 11.9); 27.3 ps across corners
    CHECK flat-timing PASS setup WNS 26.4 ps (func slow), hold WNS 6.8 ps (func fast)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 7.2% (limit 25%)
    CHECK utilization FAIL missing build/flow/results/asap7/vfe_bank/base/3_place.def, build/flow/results/asap7/vfe_encoder/base/3_place.def
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe 6_final ..., 7 lockup latches)
    CHECK idle_power PASS 2.7% (idle 1.097 mW, full load 40.421 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)

The utilization check failed because ``make signoff`` left the placed DEFs
unwritten (a clean build has only the databases). The check now writes them
first; run again in the same build after that change, it printed::

    CHECK utilization PASS vfe_bank 56.4%, vfe_encoder 59.1% (3_place)

``bash .ci/run`` on a fresh clone of 42543c0, with HOME unset, printed
``12 passed, 0 failed`` in 10.8 minutes.
