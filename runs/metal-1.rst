metal-1: the metal-only change of release 2.1
=============================================

metal-1 is the development of the metal stage (``make metal-porgy_vfe``) on a
copy of release 2.0's build from run ``clean-7``, at 8 threads, with the
ECO's synthesis of the patched copy. Seven passes of the stage and three
partial sign-off runs of ``signoff/porgy_vfe_metal.toml`` led to the plan and
stage that the release run uses (:doc:`../doc/eco`, Metal-only change).

Routing layers
--------------

The first two passes limited the change to M2 to M4 by ``set_routing_layers``
and by the detailed router's own layer options. The router then took every
net with wire above M4 for new work::

    [WARNING DRT-9675] 12973 nets have wire above the top routing layer and are routed anew.
    [INFO DRT-0199]   Number of violations = 184292.
    [ERROR RCX-0577] 13480 faults of the layout; no parasitics are kept.

The limit now holds for the incremental global route of the changed nets
only, and the full range is set again before detailed routing, which then
ended with no violation in four or five passes.

Timing
------

No cell may be added or sized, so the plan itself must meet setup. The
critical path runs from the clamped-point counter's bit 0, whose buffer
chain from the quantizer ends 1,110 ps after the clock edge at the slow
corner, through the OR of the twelve count bits into STATUS.CLAMPED's flop.
The figures are the flow's own after extraction, with scan_en held at 0:

=====  =======================================================  ========  =======
Pass   Plan                                                     Setup     Hold
=====  =======================================================  ========  =======
3      cells picked greedily from the sinks back, flops beside   -155.3    +12.3
       the register file, tree spread over five groups
4      tree in the three groups beside the count bits' nets,     -32.7     +12.3
       flop in ``spare_g6_4``, read bits in ``spare_g7_3``
5      late bits read one buffer earlier (before the buffers     +18.9     +12.3
       that drive the long wires to the register file), bit 0
       moved into the shortest branch of the tree
=====  =======================================================  ========  =======

In pass 3 a NOR2 in ``spare_g5_5``, 70 um from the rest, drove 8.8 fF with a
slew of 123 ps, and STATUS.CLAMPED's AOI22 drove the 68 um to its flop in
``spare_g7_3`` in 94 ps. In pass 4 the worst path still ran through five
gates and three groups after bit 0 arrived at 1,110 ps. Pass 5 took 85 ps off
bit 0 by reading it before ``load_slew12745`` and two gates off its path.

Wires
-----

Pass 6 kept the changed nets' wires rather than destroying them first, and
the router rerouted each from what it had. That changed 70 nets and about
2,300 segments, against 74 nets and 3,900 segments, for the same timing. The
router still redraws whole nets, so the released nets lose segments on the
layers they used, and the masks that change are M1 to M7 with V1 to V6.

The scan splice
---------------

The first sign-off run (pass 6's layout) failed its crossing check::

    FAIL  crossings    6 of 7 items passed, 153 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_g8_4_flop_0 (core_clk) to u_host.u_bridge.ahb_hrdata[9] (hclk).

The splice had moved the first load of ``hold_rdata[9]``'s output that leads
to the next scan input, a buffer that also fed the bridge's read data, onto
the spare flop. That is a functional change, and the equivalence check would
have failed too. The stage now moves the first pin whose fanout is scan
alone, and joins the spare's SI to the net that pin was on (pass 7).

Sign-off and checks of pass 7
-----------------------------

The sign-off run without bench, coverage, mutants, gate simulation and DRC
passed 24 checks, the frozen table among them::

    PASS  frozen       11 of 11 items passed, 152 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  slack        42 of 42 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 553 s
    PASS  rtl          7 of 7 items passed, 779 s
    figures: ... setup_slack_ns=0.024383 hold_slack_ns=0.011864 timed_endpoints=33970 ...

Its goals check stopped on ``tile_cycle_margin``, a figure of the bench,
which that run left out. A second run gave ``PASS bench 16 of 16``,
``PASS coverage 3 of 3`` and ``PASS gatesim 24 of 24`` on the patched copy
and the change's netlist. The own checks on the change passed: flat timing
+24.4 ps and +9.0 ps, skew 28.8 ps across corners, round trip 6 cycles on
every bank, IR 1.01% and 0.93% summed, SLVT 7.5% at the top, the spare check
(60 groups, 49.8 um as released, 54 complete groups and 97.3 um left after the
change), reset-x, probes and the hand-off check (12 slacks within 0.618 ps).
The scan and idle power checks of that pass read the ECO stage's netlist, not
the change's, because the metal record did not reach them yet. Both were
fixed before the release run, and with the record the scan check shifted
all 33 chains with the top's ``scan_in[21]`` at 1,957 registers.

The mutant check of the same configuration, run on the patched copy with the
final bench in a build of its own, passed with 28 of 30 mutants caught and 17
of 20 in control logic (26 and 17 with seed 2). Neither draw mutated the new
logic.

The plan's own check was seen to fail: with STATUS.CLAMPED's next state fed
from the flop's own output instead of the keep term, ``metal_plan.py``
stopped with ``u_host.u_regs.status_clamped$_DFFE_PP_/D: the plan's
status_next differs from the synthesis in 44 of 65536 words``.
