spares-1: every level laid out again with spare cells
=====================================================

Release 2.0 lays out every level again from the released sources, which now
hold the CLAMPED_POINTS change, with spare cell groups placed by the stage
after the power grid (:doc:`../doc/floorplan`, Spare cells). spares-1 is that
layout in development builds of main at 8 threads. The partitions came out
byte for byte the same at 7 threads, and the top at 6 and 8 threads.

What changed
------------

The first unit had fifteen cells (three inverters, two buffers, two each of
NAND2 and NOR2, and the rest as now). The bank then had 9 groups and the
encoder 6, but the top needed 62 groups at a 33 um pitch, and 930 spare cells
were 2.2% of its other cells. The unit is now eleven cells, repeated 3 times
in a bank group, 5 times in an encoder group and once at the top:

===========  ======  =========  ===========  ====================  ===========
Level        Groups  Pitch, um  Spare cells  Share of other cells  Worst reach
===========  ======  =========  ===========  ====================  ===========
vfe_bank     9       47         297          1.8% of 16,278        48.9 um
vfe_encoder  6       49         330          1.6% of 21,101        48.3 um
porgy_vfe    60      34         660          1.6% of 40,297        49.8 um
===========  ======  =========  ===========  ====================  ===========

The spare check on the final layouts::

    vfe_bank     9 groups of 36 cells (inv 6, buf 3, nand2 3, nor2 3, aoi22 3, oai22 3, xnor2 3, icg 3, flop 6, tie 3), 9 complete, 9 groups and 324 cells in the record, 0 off their place, 0 pins not tied or not open; worst reach 48.9 um at _18083_ over 16278 cells (planned 49.65 um, limit 50 um)
    porgy_vfe    60 groups of 12 cells (..., flop 2, tie 1), 60 complete, ..., 0 off their place, 0 pins not tied or not open; worst reach 49.8 um at load_slew11116 over 40297 cells (planned 49.87 um, limit 50 um)
    CHECK spares PASS vfe_bank 9 groups 48.9 um, vfe_encoder 6 groups 48.3 um, porgy_vfe 60 groups 49.8 um (limit 50 um, final)

Nothing in the flow touched the spare cells: the port buffering, the
placement repair, the tree, the scan stitching (which takes only clocked
registers), the timing ECO and the fill all left them at their places with
their ties. The sign-off command flagged none of them in either partition or
at the top, so no ``[[allow]]`` entry was needed.

The top's first sign-off
------------------------

The first full sign-off of the top passed 28 checks and failed one::

    FAIL  electrical   12 of 13 items passed, 325 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The port buffering before global placement leaves ``core_rst_n`` bare, since
it feeds only the reset synchronizer's two flops. In release 1.3 a repair
buffer stood there by chance. Here the timing-driven placement put one in,
and the setup repair after legalization removed it again. The hook after
global placement now gives each input named in ``FLOOR_PORT_BUFFERS``
(``core_rst_n``) a dont_touch buffer of its own, and sign-off's electrical
check then passed (13 of 13). A first version that buffered every input not
driving a port buffer also caught ``scan_en``, which the hook had just
reconnected to its thousands of flops, and was dropped before its layout was finished.

Figures
-------

=====================  ================  ================  ================
Figure                 vfe_bank          vfe_encoder       porgy_vfe
=====================  ================  ================  ================
Setup at SS, sign-off  +42.4 ps          +18.2 ps          +24.4 ps
Hold at FF, sign-off   +6.4 ps           +9.9 ps           +11.9 ps
Flow's last timing     +21.9 / +6.8 ps   +15.4 / +10.2 ps  +18.9 / +12.3 ps
=====================  ================  ================  ================

The flow's figures are its own after the timing ECO, with the router's
extraction and ``scan_en`` free. The partitions' sign-off runs gave SIGNOFF
PASS (27 checks) and were recorded with ``--record``. The top's figures were
recorded by a run of the checks that the record reads, on the fixed layout.
Both top proofs came out EQUIVALENT with the spare cells present, on the
layout before the port buffer fix, and the scan shift check passed on it
(33 chains). The release run (``clean-7``) repeats all of this from a clean
checkout.
