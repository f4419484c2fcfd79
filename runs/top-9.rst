top-9: the top's M9 straps as supply pins
=========================================

The top's DEF and LEF carried supply pins only where the straps end at the
west and east edges (M1, M2, M6 and M8). M9, where the bumps land, had no pin
shape, so a chip team placing the block from its LEF could not see where to
connect its supply. The top's final stage now takes each supply net's M9
straps from the database and adds them as a second pin of the net, one shape
a strap, before the final DEF, GDS and views are written. The stage was run
again on its own from the ECO variant's saved fill database
(``make eco-final-porgy_vfe``). The partitions were not rebuilt, so their DEF
and LEF are unchanged.

The stage reported::

    [INFO FLW-0987] VDD: 54 pin shapes on its M9 straps.
    [INFO FLW-0987] VSS: 54 pin shapes on its M9 straps.

Against the top's final DEF before the change, the new one differs in the
PINS section alone. ``VDD`` and ``VSS`` each gain a second PORT of 54 M9
rectangles of 1.8 x 295.8 um (114 added lines), and the two lines that
closed the old ports lose their semicolon. The netlist, SPEF and SDC of the
stage came out equal byte for byte. The GDS merged as before and gained 108
shapes on the M9 pin layer (90/251) and two labels (90/2), with every other
layer's count unchanged, and the hand-off's GDS check still found the
partitions as in their own GDS. The top's LEF, written as the hand-off writes
it, gained the same 108 rectangles in two new ports, and its slow timing view
came out equal.

==================================  ======================  ======================
Figure                              Before                  top-9
==================================  ======================  ======================
M9 pin shapes, VDD / VSS            0 / 0                   54 / 54
IR drop, VDD (sign-off ir alone)    0.39886%, 2.79 mV       0.39886%, 2.79 mV
IR drop, VSS (sign-off ir alone)    0.43714%, 3.06 mV       0.43714%, 3.06 mV
Hand-off supply pin check           FAIL                    PASS
==================================  ======================  ======================

Both IR runs fed each rail at its listed sources, and every node's voltage
was the same::

    PASS  ir           2 of 2 items passed, 520 s
            note: static, with ideal supplies: VDD at the 1944 points of power.sources; VSS at the 1944 points of power.sources

The drops are lower than run ``top-8``'s 0.57% and 0.47% because the build had
no sign-off report of either partition, so the partitions drew no power in
either run. They show that the pins leave the feed alone, and are not the
block's drop.

The layout-versus-netlist check passed on the new GDS::

    PASS  lvs          7 of 7 items passed, 557 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: vfe_bank, vfe_encoder

The hand-off supply check passed on the new LEF. It failed on the LEF of the
layout before the change (all 54 M9 straps of each rail not pins), on a copy
of the new LEF with one ``VDD`` M9 shape moved 2 um east, and on a copy with
that shape moved into ``VSS``'s M9 port::

    CHECK handoff-supply FAIL 2 supply pin faults in moved.lef: VDD M9 (425.211 4.37) (427.011 300.17); VDD: 1 of its 54 M9 straps are not pins

From a clean checkout, the base variant's final stage also adds the pins,
so the ECO runs on a database that has them, and the ECO variant's stage
takes them off and adds them again. That path was run in a scratch folder
from the saved base fill database: base final stage, the ECO (1219 nets
changed by the repair, as before), then the ECO variant's final stage. Its
final DEF, netlist and SPEF equal those above byte for byte.

Unchecked: no whole sign-off run, no DRC, and no ``make signoff`` from a
clean checkout. ``make handoff`` and the timing half of ``make
check-handoff`` were not run, because the build had no sign-off reports.
