eco-3: the functional ECO with its flops on the scan chains
============================================================

Run ``eco-2`` left the 31 new flops of the CLAMPED_POINTS change off the
scan chains, so the manufacturing test reached neither the clamp flags, the
count nor the register. eco-3 is the patch stage with the scan splice of
``flow/common/patch_scan.tcl`` (doc/eco.rst, Scan), run with
``make patch-porgy_vfe`` at 8 threads in a development build of commit
fe47290. That build laid the partitions and the released top out again from
the released sources, and their final DEF and netlists, and the synthesis
netlists, came out byte for byte the same as those of commit 0c3f6f6 (release
1.1) built beside it the same way. The ECO's synthesis had 23,914 cells, as in
``clean-5``.

What changed
------------

The patch stage now swaps each new DFFHQN for the SDFH of the same drive and
flavour and splices it into a chain before repair and routing. The four
``core_clk`` chains of the top hold 7,787 registers, one short of four times
the release's longest chain (1,947), so all 31 went as one segment behind
``u_bank0``'s scan output on the chain from ``scan_in[0]``, with a lockup
latch at the segment's entry and one where it passes from the quantizer's
clock gate to the register block's branch. Two faults of the first tries
were mended before this run. A latch placed halfway to the next flop pulled
its leaf clock net to 64 ps of slew (limit 60), so a latch now sits at the
launching pin. The repair took setup with ``scan_en`` free, where released
``scan_en`` paths stay worst and may not be touched, so it stopped early.
It now takes setup with ``scan_en`` at 0, as sign-off's func mode does.

The patch log::

    [INFO FLW-0982] 5 chains of the top and 20 through the partitions, the longest of 1947 registers.
    [INFO FLW-0987] Scan chain through u_bank0: core_clk, 31 registers of the top after u_bank0/scan_out[0], scan_in[0] to scan_out[0].
    [INFO FLW-0988] Scan chain through u_bank0: 2 lockup latches added.
    [INFO FLW-0978] Placed patch: setup -715.7, hold 12.0.
    [INFO FLW-0977] After the patch: setup -1.8, hold 12.7.
    {"cells_added": 379, "registers_added": 31, "cells_removed": 159, "pins_rewired": 65,
     "cells_resized": 0, "cells_moved": 0, "nets_rerouted": 741, "lockup_latches_added": 2}

``flow/scripts/frozen_except.py`` wrote the frozen reason from these counts
(31 scan flops, 2 lockup latches, 346 other cells, 159 removed).

Checks
------

``make check-scan`` shifted all 33 chains of the three levels::

    porgy_vfe: 31 new registers, 31 listed by the patch
    porgy_vfe: CHAIN scan_in[0] to scan_out[0]: length 808, measured 808, not inverting, 0 of 1236 bits wrong ok
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe 6_final 808/777/.../1947/1947/1947/1946/92, 9 lockup latches)

To see it fail, one new flop (``u_host.u_regs.clamped_points[0]``) was put
back to a DFFHQNx2 with no scan pins in a copy of the patched netlist, given
with ``--netlist``. The check failed with two faults::

    fault: porgy_vfe: new register u_host.u_regs.clamped_points[0]$_DFFE_PP_ is a DFFHQNx2_ASAP7_75t_R, not a scan flop
    fault: porgy_vfe: scan_in[0] open after 807 registers

The sign-off command's run of ``signoff/porgy_vfe_eco.toml`` on the same
build passed 29 checks, frozen, slack, clocks, goals and the gate-level
simulation of both modes among them, and failed two::

    PASS  frozen       7 of 7 items passed, 259 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail vfe_bank: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       21 of 23 items passed, 0 s
            fail power_mw: 17.62, recorded as 175.24 (within 3.5)
            fail setup_slack_ns: 0.025876, recorded as 0.00585 (within 0.02)

Both tops were judged while the partitions' own runs were still going, since
the layouts now take minutes, so the tops found no partition report and
counted no partition power (17.6 mW against 175.2 mW). ``make signoff`` now
starts the tops' runs after the partitions' runs. The setup slack is a real
change, and a run with ``--record`` wrote the patched top's figures to
``runs/signoff.csv``.

=======================  ==============  ==============  ==============
Figure                   Release 1.1     eco-2           eco-3
=======================  ==============  ==============  ==============
Setup, func at SS        +25.3 ps        +5.9 ps         +25.9 ps
Hold, func at FF         +12.1 ps        +12.2 ps        +12.1 ps
Flat setup, func at SS   +26.4 ps        -11.5 ps        +29.9 ps
Flat hold, func at FF    +9.1 ps         +8.8 ps         +8.8 ps
Cells added / removed                    354 / 159       379 / 159
Cells resized / moved                    0 / 0           0 / 0
Nets rerouted (sign-off)                 1,271           1,284
Longest scan chain       1,947           1,947           1,947
=======================  ==============  ==============  ==============

The worst setup path of the patched top is now the release's own, from
``m_axis_vox_tready`` into the drain's data registers, and the clamp flag
path of eco-2 has +31.9 ps, since the repair no longer stopped at the
released ``scan_en`` paths. The flat figures are ``make check-flat-timing`` on sign-off's extraction of
each level. Shift-mode hold in the flat check was +29.2 ps at SS and
+8.8 ps at FF. ``make equivalence-porgy_vfe`` proved the patched netlist equal
to the ECO's synthesis and that equal to the ECO's RTL (both exit 0, 20 s
at 8 threads, run ``equivalence-1`` for the job). The mutant check caught
28 of 30 mutants over all modules and 17 of 20 in control logic.
