eco-2: the functional ECO on the released top
=============================================

Run ``eco-1`` built the patch stage and tried it on a rebuilt release top.
Its patch missed setup by 68 ps at SS on the new counter
(``u_quantizer.s2_high[1]`` to ``u_quantizer.clamped_count[9]``), because
the count enable followed the index adders straight into a twelve-bit
increment. eco-2 is the series of patches of the release 1.1 top (the final
databases of run ``clean-4``) that closed it, each run with
``make patch-porgy_vfe`` and judged by the sign-off command's slack, clocks,
electrical and frozen checks alone. The first row ran on a top rebuilt from
the release's RTL of commit 7a36f51 without the M9 pins, the rest on the
release's own databases, at 4 threads up to the third row and at 8 after:

===========================================  ===========  =====================================
Patch                                        Setup at SS  Other misses
===========================================  ===========  =====================================
counter a stage behind the key, split carry  +7.4 ps      clock slew 152 ps (limit 60) on 16
(RTL 537cbb1)                                             counter flops, 150 um from their leaf
new flops beside their leaf nets             -10.7 ps     none
the same, repair with 30 ps of margin        +0.3 ps      none (4 threads)
one registered flag per axis, 8 threads      -23.2 ps     none
the index mux's selects as flags (c813e87)   -30.9 ps     none
complements of released nets matched         +5.9 ps      slew 0.38 ns (limit 0.32) on 7 pins
repair_design on the patch (e9d945b)         +5.9 ps      none
===========================================  ===========  =====================================

The flags missed as long as the patch rebuilt their cone from the middle of
the index adders. With the index mux's selects as flags and a released net's
complement taken through an inverter, the new logic taps the released
selects. The final patch stage reported::

    65 sinks rewired, 31 registers and 277 cells added, 133 nets found by behaviour
    [INFO FLW-0972] 308 cells added, 31 of them registers, 65 pins of released registers rewired.
    [INFO FLW-0973] 159 cells left driving nothing removed.
    [INFO RSZ-0038] Inserted 34 buffers in 33 nets.
    [INFO FLW-0976] 708 nets to route.
    frozen_except: 159 removed cells listed

and the sign-off command::

    PASS  frozen       7 of 7 items passed, 94 s
            note: placement: frozen.except allows 159 changes
    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 310 s
    figures: period_ns=1 setup_slack_ns=0.005872 hold_slack_ns=0.012161

=======================  ==============  ==============
Figure                   Release 1.1     eco-2
=======================  ==============  ==============
Setup, func at SS        +25.3 ps        +5.9 ps
Hold, func at FF         +12.1 ps        +12.2 ps
Cells added / removed                    354 / 159
Cells resized / moved                    0 / 0
Nets rerouted                            1,271
=======================  ==============  ==============

The worst setup path is the new flag ``u_quantizer.clamped_above[0]`` from
the index adders. The flow's own figure after the patch reads -17.1 ps,
because the flow SDC leaves ``scan_en`` free and times released scan paths
that sign-off holds in its shift mode.

Equivalence
-----------

The team's equivalence checker, with registers free, found no relation
between the registers of the patched netlist and the new RTL within its
budget (exit 2), with and without ``unset_registers: chosen_after_reset``
and with the release's synthesis stages added as hints. Against the new
synthesis netlist the same patched netlist was proved equivalent in seconds
(exit 0). The synthesis netlist against the RTL, with its own stages as
hints, was again undecided after 1,061 s of search (exit 2), so the proof
against the RTL rests on the second step, which stays open. The sign-off
command's ``equiv`` (patched netlist against the synthesis) and ``rtl``
(against the RTL, with 102 of 24,879 points on random cycles) checks passed.
