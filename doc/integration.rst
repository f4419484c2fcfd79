Integration
===========

Porgy-VFE reaches the chip as one hardened block, ``porgy_vfe``, which holds
the four voxel banks, the encoder and all 28 SRAMs. Points come in on its west
edge and features leave from its east edge. The register bus, the clocks, the
resets and scan use the south edge, and the north edge has no pins. The block
takes its supply from bumps straight above it, on its own M9 straps. This page
is what a chip team needs to place the block, feed it and hook it up.

Every figure here comes from run ``top-8``, the final build of all three
levels, which the release runs ``clean-3`` (release 1.0) and ``clean-4``
(release 1.1, with the M9 supply pins of run ``top-9``) rebuilt unchanged,
and the text names the report it was read from. The pin and budget
tables at the end are generated from the same run by ``make pins`` and
``make budgets`` (``scripts/docs.mk``), but for the top's pin table, which
comes from run ``top-9``, the top's final stage rebuilt with the M9 supply
pins.

Outline
-------

The block is a plain rectangle of 453.222 x 302.13 um (136,932 um2), with its
origin at the lower left corner (top DEF, run ``top-8``). Its rows run from
y = 0.27 to 301.86 um. The row along the north edge and the row along the
south edge are left empty, so that the rails stay inside the outline.

Nothing of the block lies outside the outline (sign-off routing check, run
``top-8``). Over the whole outline, M1 to M7 carry the block's signals and M7
to M9 its supply mesh (see `Routing layers`_), so the chip must treat the
block as a blockage on M1 to M9. No halo around the outline was set or
checked in the block's own flow, so the chip's rules for a hard macro apply.

Pins
----

Each interface has an edge of its own, and the pins of an interface are
placed within one stretch of it. Offsets are from the lower left corner of the
block (top DEF, run ``top-8``).

=====  =======================================================  ====  =====  ========================
Edge   Interface                                                Pins  Layer  Stretch, um
=====  =======================================================  ====  =====  ========================
West   points (``s_axis_pts_*``)                                67    M4     y = 131.100 to 171.036
East   features (``m_axis_vox_*``)                              155   M4     y = 129.180 to 172.188
South  register bus, ``irq``, clocks, resets and scan            153   M5     x = 214.236 to 310.044
North  none                                                     0
=====  =======================================================  ====  =====  ========================

Every pin is a 0.024 x 0.084 um shape on the die edge, and pins stand at
least 0.192 um apart. ``core_clk`` is at x = 261.276 um under the centre of
the encoder, with ``scan_en`` beside it at x = 264.156 um, and ``hclk`` is at
x = 232.476 um. The west and east stretches face the block's input stage and
its output port stage, which stand at mid height. The order of every pin is
in `Pin tables`_.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V as the drop analysis
takes it. The package is modelled as bumps straight above the block, and the
block's mesh carries their current down to the cells. M7 to M9 are read from
the top DEF of run ``top-8``, and M1 to M6 repeat the partitions' grid around
the blocks (Floorplan, Power grid):

=====  ==========  ========  ===============================================  ===============
Layer  Direction   Width,    Pattern                                          Straps per rail
                   um
=====  ==========  ========  ===============================================  ===============
M9     vertical    1.8       six straps of one rail, 4 um apart, under each   54
                             bump column, the columns 50 um apart. The first
                             ``VDD`` strap is at x = 4.111 um, and every
                             ``VSS`` strap 25 um east of a ``VDD`` strap.
M8     horizontal  1.8       one ``VDD`` and one ``VSS`` strap every 6 um     50
M7     vertical    0.544     pairs every 27 um outside the partitions and     35
                             every 26.3 um over them
M6     horizontal  0.288     every 5.4 um
M5     vertical    0.12      every 5.4 um
M1/M2  horizontal  0.018     rails along the rows, each rail every 0.54 um
=====  ==========  ========  ===============================================  ===============

Each rail's bumps sit on a 50 um grid, ``VDD`` at x = 14.111 + 50i and
y = 13.565 + 50j um (i = 0 to 8, j = 0 to 5) and ``VSS`` 25 um further in x
and in y, 54 bumps a rail. A bump is a 16 um pad, and four straps of its rail
lie wholly under it. No strap of the other rail passes under a pad.

Every M9 strap is a pin shape of its rail in the top DEF and the top's LEF,
54 for ``VDD`` and 54 for ``VSS``, each the whole strap of 1.8 x 295.8 um.
The bumps land on these pins, and the block must be fed through them. The
ends of the straps at the west and east edges on M1, M2, M6 and M8 are pins
too, as before (see the supply rows of the pin tables, run ``top-9``).

Drop analysis
~~~~~~~~~~~~~

Sign-off solves each rail of each level on its own. At the top, the sources
are the points where each pad covers its rail's straps, 36 points a bump and
1,944 a rail, which ``flow/scripts/bumps.py`` writes into the top's sign-off
configuration from the top DEF. Inside a partition, the sources are its M6
pin shapes (72 for ``VDD`` and 75 for ``VSS`` in a bank). The loads are the
instance powers of the sign-off's power analysis of the workload run. At the
top, each partition is one load of its own sign-off total (35.5 mW a bank and
15.7 mW the encoder), and each SRAM draws what its typical view gives (about
5.4 mW for a 256x128 or a 2048x39).
The block draws 175.2 mW on the workload (top sign-off power, run
``top-8``).

=====  =============  =============  =============  =============
Rail   Top (2%)       Bank (1%)      Encoder (1%)   Summed (3%)
=====  =============  =============  =============  =============
VDD    0.57%          0.50%          0.18%          1.07%
VSS    0.47%          0.51%          0.17%          0.99%
=====  =============  =============  =============  =============

The figures are the worst static drop of each level's sign-off (run
``top-8``), against the limits of the specification in the heading. The
top's worst points lie at the eastern banks (``u_bank2`` for ``VDD``,
``u_bank3`` for ``VSS``). The sum adds the top's worst drop to the worse
partition's, here the bank's, and is a bound on the drop at any cell
(``make check-ir``).

The drop figures assume this bump feed, also now that M9 carries pins. The
sign-off command's IR check feeds a net "over its block pins on their highest
layer (with pads, only those on a pad), or at its sources" (sign-off help,
layout, section ir), and with sources listed it takes the sources. In run
``top-9`` it fed both rails at the 1,944 points of their sources, and every
node's voltage came out the same with the M9 pins as without them.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. Both run at 100 MHz while scan shifts. The core clock enters at the
south edge under the encoder, runs north to the root in the middle of the
spine and then along the spine to each partition's clock pin. Every crossing
between the two clocks ends in a two-flop synchronizer or in a holding
register that a synchronized handshake qualifies, so the chip may skew the
two clocks freely against each other.

The insertion delay below runs from the ``core_clk`` pin of the block to every
register and SRAM clock pin of all levels, each taken midway between its early
and late arrival on the extracted layouts (``make check-skew``, run ``top-8``):

======  ==================  ==========  ==========  ==========  ============
Corner  Insertion delay,    Skew, all   Top share   Each bank   Encoder
        ps                  (100 ps)    (40 ps)     (40 ps)     (40 ps)
======  ==================  ==========  ==========  ==========  ============
SS      449.6 to 473.8      24.1 ps     17.2 ps     13.0 ps     8.4 ps
FF      239.9 to 264.0      24.0 ps     21.1 ps     11.9 ps     6.9 ps
======  ==================  ==========  ==========  ==========  ============

The limits in the headings are the specification's. The top's share counts
its own sinks and the mean arrival of each partition. Measured from each
corner's own mean, the arrivals of both corners together spread over
25.5 ps. Seen from inside, a partition's registers sit 246.1 ps (bank) and
243.7 ps (encoder) after its clock pin at SS, and 132.4 and 132.8 ps at FF
(partition sign-off, run ``top-8``).

The block's port budgets count from the mean clock arrival at its registers,
which is 467.9 ps after the ``core_clk`` pin at SS and 255.2 ps at FF,
and 176.9 ps and 96.7 ps for ``hclk`` (top sign-off, run ``top-8``).
A chip register that talks to the block must be clocked against that arrival,
not against the pin. For example, a chip flop that drives
``s_axis_pts_tdata`` and is clocked at the block's mean arrival has 450 ps of
the cycle for its clock-to-output and wire at SS.

Resets
------

Both resets are active low. Their order is free, and each can be asserted
alone. The rules below are the specification's (Minimum reset lengths, Reset
of one domain alone):

==============  ============================  ==================================  ==========================
Reset           Assertion                     Minimum length                      Release
==============  ============================  ==================================  ==========================
``core_rst_n``  asynchronous, at any time     2 x (8 + n) ``core_clk`` cycles     synchronized inside the
                                              with both clocks running, n the     block
                                              whole ``core_clk`` cycles that
                                              cover 3 ``hclk`` cycles (32 at
                                              1.0 GHz)
``hresetn``     synchronous to ``hclk``       2 ``hclk`` cycles                   synchronous to ``hclk``
==============  ============================  ==================================  ==========================

``core_rst_n`` passes a two-flop synchronizer and two more flops before it
reaches any logic. The stream ports see the reset two ``core_clk`` edges
after ``core_rst_n`` falls and four after it rises, and ``s_axis_pts_tready``
and ``m_axis_vox_tvalid`` stay low in between. After the release the engine
clears every bank directory for at least 256 cycles (``STATUS.BUSY`` set,
``STATUS.PHASE`` CLEAR), and ``CTRL.RUN`` is 0, so no point is taken until
firmware sets it. The path from the ``core_rst_n`` pin to the synchronizer is
bounded at 1,000 ps and has no hold check, and its slack is in the table of
`Port timing`_. ``hresetn`` is timed as a register bus input, and the
register slave answers a transfer in the first cycle after its release.

Port timing
-----------

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF. The clock uncertainty is 30 ps for setup and 10 ps
for hold on ``core_clk``, and 75 ps and 10 ps on ``hclk``. The table gives
the part of the cycle that the chip keeps outside the block and the slack
left inside it.

.. include:: pins/ports.rst

In shift mode the scan ports get 2,500 ps of the 10 ns cycle, and the
functional ports keep their budgets.

Partition budgets
~~~~~~~~~~~~~~~~~

Inside the block, every partition port is registered on both sides, and the
cycle is split between the top and the partition as below. The chip team
needs these only to rebuild the block, for example with real SRAMs: a
partition that is rebuilt must meet its own share, and the top must meet the
rest.

.. include:: pins/budgets.rst

Scan
----

Scan shifts with ``scan_en`` high and both clocks at 100 MHz. ``scan_en``
must be low in functional mode. There are 25 chains, one per
``scan_in``/``scan_out`` pair, split as on the Interface page (Ports),
and with the lengths that the scan stitching step of run ``top-8`` reported:

=============  ============  ========================  =============================
Ports          Clock         Level                     Flops per chain
=============  ============  ========================  =============================
``[4b+3:4b]``  ``core_clk``  bank b (b = 0 to 3)       777 each
``[19:16]``    ``core_clk``  ``vfe_encoder``           859, 859, 859, 856
``[23:20]``    ``core_clk``  ``porgy_vfe``             1,947, 1,947, 1,947, 1,946
``[24]``       ``hclk``      ``porgy_vfe``             92
=============  ============  ========================  =============================

The longest chain sets a full load at 1,947 shift cycles. The top's core
chains pass from one clock gate's branch to another, and carry 1, 5, 1 and 0
lockup latches for that. No chain crosses between the two clocks.

Routing layers
--------------

===============  ==========  ================================  ==================================
Level            Signals     Supply                            Over it
===============  ==========  ================================  ==================================
``vfe_bank``     M2 to M6    M1, M2, M5, M6 (SRAM bars on M4)  top signals and straps on M7, top
                                                               mesh on M8 and M9
``vfe_encoder``  M2 to M6    M1, M2, M5, M6 (SRAM bars on M4)  as over a bank
``porgy_vfe``    M2 to M7    M1, M2, M5 to M9                  nothing left free
===============  ==========  ================================  ==================================

The signal layers are those on which the sign-off routing check of run
``top-8`` found wire, with no net above M6 in a partition or above M7 at the
top. The top's 600 mm of signal wire lie mostly on M2 to M6, with 39.8 mm on
M7 and none on M1, M8 or M9.

SRAM views
----------

The 28 SRAMs are the kit's abstract macros: 20 ``fakeram_256x128`` and four
``fakeram7_256x34`` in the banks, two ``fakeram7_64x256`` in the encoder and
two ``fakeram7_2048x39`` at the top. Each has a LEF and a Liberty view at the
typical corner only, and no layout. Everything that rests on them is an
estimate:

* Timing at SS and FF uses the typical view, with a derate of 10% either way
  in place of the cells' 5%. Every path into or out of an SRAM, the SRAM
  clock pins' place in the skew figures and the partitions' Liberty views
  carry this.
* The SRAM power in the power and drop analyses comes from the typical view
  (about 5.4 mW for a 256x128 or a 2048x39 on the workload).
* DRC and LVS treat the SRAMs as black boxes, and the merged GDS has no layout
  for them. The chip team must merge the real SRAM layouts and check the
  block again with them.

With real SRAMs, the block must be timed again at every corner, and rebuilt
where a partition's share of a budget no longer holds.

Hand-off
--------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL/``:
the merged GDS, the LEF, Liberty views at SS, TT and FF, the netlist and a
power-aware netlist, the SPEF, an SDC for each mode that stands on its own,
and a ``MANIFEST`` that lists them. The chip needs those of ``porgy_vfe``.
The partitions' views are there for a rebuild of the block.

Pin tables
----------

``porgy_vfe``
~~~~~~~~~~~~~

.. include:: pins/porgy_vfe.rst

``vfe_bank``
~~~~~~~~~~~~

.. include:: pins/vfe_bank.rst

``vfe_encoder``
~~~~~~~~~~~~~~~

.. include:: pins/vfe_encoder.rst
