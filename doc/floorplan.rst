Floorplan
=========

Porgy-VFE is laid out around one horizontal spine of top logic. The four voxel
banks stand above and below it, two on each side of a central hub, and every
partition turns its port edge to the spine. Points enter at the west end and
features leave at the east end, so the bulk traffic of every phase runs along
the spine and never has to cross a partition. The scripts that build it are in
``flow/``, and ``make floorplan``, ``make place`` and ``make pictures`` run
them per level (``floorplan-vfe_bank`` and so on).

.. image:: images/porgy_vfe_placed.png

Sizes
-----

Each partition is sized from its synthesized netlist, at the starting
utilization of the requirements (Targets), counting cells and macros over the
core. ``flow/scripts/size_floorplan.py`` does the sum from the LEF sizes of the
netlist's cells, so the figures below can be repeated after every new
synthesis. The synthesis report's own area is not used, because it counts the
macros by their Liberty area. The figures are those of the netlists at eight
channels a cycle.

=============  =======  ==========  ===========  =========  ============  =================
Level          Cells    Cells, um2  Macros, um2  Target     Core, um2     Die, um
=============  =======  ==========  ===========  =========  ============  =================
vfe_bank       13,894   1,991.3     7,397.5      54%        17,393        133.65 x 130.68
vfe_encoder    18,311   2,684.7     3,112.2      55%        10,541        81.0 x 130.68
=============  =======  ==========  ===========  =========  ============  =================

Both partitions are 484 rows tall. The top and bottom rows are left empty, so
that the rails stay inside the outline, and the core is 482 rows (130.14 um).
The encoder is as tall as a bank, so the hub above the spine is exactly the
encoder's width. At four channels a cycle the encoder had 13,286 cells and
was 70.092 um wide. The eight-channel encoder is 81.0 um wide, still under the
86 um of the plan.

The die follows from the blocks. Its width is the front end (71 um), two bank
columns, the hub and four channels. Its height is two bank rows and the spine.
With the spine at 40 um (see below) the die was 453.222 x 302.13 um, which is
1.500 to 1, with channels of 11.6 um around the first partitions. The same
die around the present ones leaves channels of 8.5 um, under the 12 um limit
of the requirements.

Partitions
----------

The bank's five 256x128 macros and its directory stand in one row along the
north edge, away from the spine. Every macro has its pins on one long edge on
M4, and they face each other in pairs across a channel of 13.45 um, which
holds the merge logic of both. The pairs stand back to back otherwise. From
west to east the row is:

=====================  ===========  =================================
Macro                  Orientation  Pins face
=====================  ===========  =================================
feature 0              MY           channel 1
feature 1              R0           channel 1
feature 2              MY           channel 2
feature 3              R0           channel 2
accumulator            MY           channel 3
directory              R0           channel 3, at the hub end (east)
=====================  ===========  =================================

Below the row, a band of 46 um along the south edge holds the queue, the
conflict arbiter and the port registers. All signal pins are on the south edge
on M5, spaced at least four tracks apart, with ``core_clk`` in the middle of
the edge. The macros are found by master name, and the accumulator by its
instance name (``*acc*``).

The encoder's two 64x256 weight macros are stacked in the north-east corner in
R0, with their pins facing the lanes to the west. A hub of 81 um has no room
for them side by side with a channel. The two stand 2 um apart, because with
the macros abutting the router left a short in the seam, between a wire to
the lower macro's top pin and the upper macro (``runs/encoder-3.rst``). The
encoder's 389 pins share its south edge at three tracks apart.

Top
---

===========  ========================================  ==================================================================================
Region       Place                                     Contents
===========  ========================================  ==================================================================================
Input stage  x 0 to 20 um, 40 um at mid height         input stage, pin registers of point-store macro A
Front end    x 0 to 20 um beside the point store, and  quantizer, insert queue, pass 2 sequencer
             x 0 to 71 um north and south of it
Point store  x 20 to 71 um, 166.6 um at mid height     macros A and B both in R0 (pins west); the 10 um pin channel between them
                                                       holds the pin registers of macro B
Spine        40 um at mid height                       crossbar slices, hub and issue registers, controller, host interface, drain
Banks        west and east columns                     ``u_bank0`` R0 and ``u_bank2`` MY above, ``u_bank1`` MX and ``u_bank3`` R180 below
Hub, north   between the bank columns                  ``u_encoder`` R0
Hub, south   between the bank columns                  response buffer, and logic between the spine's units
===========  ========================================  ==================================================================================

Both point-store macros face west, as the plan's front end has them. Macro B
ends at the front end's east edge, 8.48 um from the west banks, and macro A
stands a 10 um pin channel west of it; the router reaches B's pins over A on
M5 to M7. A's pin registers sit with the input stage in the strip at the west
edge. The rest of the front end is kept west of x 71 um: a first placement
that let it into the plain channel east of macro B packed it there, at the
spine's mouth, and global routing overflowed there (run top-6). The
orientations of the banks put every port edge on the spine and every
directory and accumulator at the hub end. The placer keeps the drain, the
host interface and the controller in the spine with the slices they talk to,
and the drain's port stage at its east end.

Most top registers are placed by the pins they serve. Every register that
takes a partition or SRAM output straight into D, or drives such an input
through at most one gate, is held in rows just outside the keep-out of its pin
during global placement and released for legalization. That covers the
crossbar slices, the controller's partition registers, the issue register, the
hub registers that take the encoder's updates, and the point store's pin
registers.

================  =========  ============
Block             Registers  Pin edge
================  =========  ============
each bank         365        spine
``u_encoder``     327        spine
macro A           84         west
macro B           86         west
================  =========  ============

The other units are held by placement regions on their registers. A region
keeps every other cell out of its box, in global placement and in
legalization, so the regions are small and none overlaps another:

======  ======================================  ===============================================
Region  Box                                     Registers
======  ======================================  ===============================================
input   x 0 to 10 um, 40 um at mid height       ``u_input``, its reset copy
front   the strip east of macro B, full height  quantizer, insert queue, pass 2 sequencer
hub     encoder width, 6 um band at mid-spine   ``u_xbar`` hub registers, issue register
port    the spine east of the eastern banks     ``u_drain`` port stage and skid, its reset copy
======  ======================================  ===============================================

The regions are dropped after global placement. Cells that are still over a
block at that point (about 160) are moved to the mean place of their nets,
since the legalizer would drop them in the nearest channel. ``scan_en`` is
taken off its flops for both global placements, because a net that spans the
die pulls all its outermost cells toward the middle. A setup repair runs on
the legal placement, before the clock tree. The run that chose these steps is
``runs/top-4.rst``.

The top's pins are placed by interface. ``s_axis_pts_*`` take the middle
40 um of the west edge, in front of the input stage, and ``m_axis_vox_*``
the middle 80 um of the east edge, so that their port buffers stand in two
columns. The AHB, interrupt, clock, reset and test pins stand on the south edge
under the hub, between the southern banks, with ``core_clk`` under the centre
of the encoder and ``scan_en`` beside it.

Spine height
~~~~~~~~~~~~

No top signal can cross a partition horizontally, since the partitions use M1
to M6 and M7 runs vertically. Every east-west wire therefore runs in the spine
on M2, M4 and M6. At 20 um the spine gave 220,649 overflowing global-route
edges and 19% of the die over capacity, and at 40 um 6,365 and 0.6%
(``runs/top-3.rst``). The extra height costs 20 um of die height and brings
the channels from 4.1 to 11.6 um at the same aspect ratio.

Top clock tree
~~~~~~~~~~~~~~

The top's tree starts at ``core_clk`` under the encoder. It reaches the
registers of the controller, the host interface and the reset pipeline
directly, and every other top register behind the clock gate of its unit
(front end, point store and pass 2, crossbar, drain). The SRAM clock pins are
sinks of the point store's gated branch, and each partition's clock pin is a
sink whose insertion delay the tree builder takes from the partition's timing
view (about 240 ps at SS), so the top's registers are balanced against the
partitions' own. The tree is built with a skew limit of 10 ps and evened out
again once routed, with extraction, because routing added up to 35 ps to the
balance that the builder had estimated.

=========  ================  ==========  ============  ================
Corner     Arrival           Spread      Top's share   Partitions
=========  ================  ==========  ============  ================
SS         450 to 474 ps     24.1 ps     17.2 ps       13.0 and 8.4 ps
FF         240 to 264 ps     24.0 ps     21.1 ps       11.9 and 6.9 ps
=========  ================  ==========  ============  ================

The figures are flat, over every register and SRAM clock pin of all levels on
the extracted layouts of run ``top-8``. The top's share counts its own sinks
and each partition's mean arrival.

Power grid
----------

The partitions have rails on M1 and M2, straps on M5 (0.12 um every 5.4 um)
and on M6 (0.288 um every 5.4 um), and their supply pins are the M6 straps.
The macros' M4 supply bars meet the M5 straps above them.

The top repeats that pattern outside the blocks and adds three layers of
straps. ``flow/common/pdn_top.tcl`` builds them.

=====  =======  ====================================================  ==================================
Layer  Width,   Pattern                                               Role
       um
=====  =======  ====================================================  ==================================
M7     0.544    a pair every 27 um outside the blocks, and over each   the only way down to the
                block a pair every 26.3 um from 0.4 um inside its      partitions' M6 pins
                west edge (six over a bank, four over the encoder)
M8     1.8      a pair every 6 um                                      spreads the current between the
                                                                       M9 bands and the M7 straps
M9     1.8      six straps of one rail every 50 um, in bands under     carries the bump current
                that rail's bump columns
=====  =======  ====================================================  ==================================

Sign-off reads M8 and M9 at 0.4 ohm a square, as thin as M7, so the mesh is
dense. The top routes no signal above M7, so M8 and M9 cost no tracks. The M7
straps take about a tenth of the M7 tracks. Each M7 strap over a block crosses
every M6 pin of the block, and the outer pairs stand at the block's edges.
This matters because the drop analysis draws a partition's current from nodes
along its pins, the pin ends among them. With the die's 27 um pattern over the
blocks, the west ends of the eastern banks' pins were 19 um of M6 from the
nearest strap, and that was the worst point of the top (``runs/top-5.rst``).
The V6 and V8 cut arrays are spread to pitches of 0.078 and 0.114 um, because
the default arrays break the via spacing rules of the kit's deck.

The package is modelled as bumps on a 50 um grid for each rail, each a 16 um
pad on the M9 straps, with VSS 25 um from VDD in x and in y. The grid of both
rails is centred on the die, so the VDD columns stand at x = 14.111 + 50 n um
and the VDD rows at y = 13.565 + 50 n um, 54 bumps a rail. Under each column
four straps of the rail lie wholly under the pads (2 and 6 um either side of
the centre), and one more on either side (10 um) lies beside them. No strap of
the other rail passes under a pad. The sources of the sign-off's drop
analysis are the points where each pad covers its rail's straps, written by
``flow/scripts/bumps.py`` from the top's DEF.

The static drop may reach 3% per rail, 2% of it in the top and 1% in each
partition. At the workload's 175 mW, with the partitions' figures from their
own sign-off runs:

=====  ==============  ==============  ============
Rail   Top             Bank            Encoder
=====  ==============  ==============  ============
VDD    0.57%           0.50%           0.18%
VSS    0.47%           0.51%           0.17%
=====  ==============  ==============  ============

Taps come from the platform's tap script at 25 um. Channel rows between the
macros (about 9.5 um) get their taps as end caps.

Scan
----

After the floorplan every ``DFFHQN`` and ``DFFLQN`` is replaced by the
``SDFH`` or ``SDFL`` of the same drive and threshold flavour, with SE on
``scan_en``. The asynchronous flops of the reset synchronizer stay as they are.
After the first global placement the scan flops of each clock are cut into
chains by x and stitched in bands of 10 um, from the free ``scan_in`` ports to
the tied-off ``scan_out`` ports in index order. A chain never ends on the
first stage of a synchronizer. ``scan_en`` is buffered by the placement repair.

Where a clock has more than one branch (the top's ``core_clk`` reaches its
registers through seven clock gates and straight from the root), each branch's
registers are stitched one after another in the same bands, the branches from
west to east by their mean place, and the chains are cut from that one order.
A chain then changes branch only where two branches meet, and a lockup latch
(``DLLx1``, open while its clock is low, on the launching register's clock)
stands at each change, so that skew between the branches cannot cost shift
hold. Each partition clocks every register from its one root gate and needs
none.

=============  =================  ===================================
Level          Chains             Ports
=============  =================  ===================================
vfe_bank       4 on core_clk      ``scan_in[3:0]``, ``scan_out[3:0]``
vfe_encoder    4 on core_clk      ``scan_in[3:0]``, ``scan_out[3:0]``
porgy_vfe      4 on core_clk,     ``scan_in[24:20]`` and
               1 on hclk          ``scan_out[24:20]``
=============  =================  ===================================

In release 2.0's top, which releases 2.1 and 2.2 kept, ``scan_in[23]`` had
no port buffer. The port buffering before global placement gave it one
(``input156``), as it did every other scan input, but the repair inside the
timing-driven global placement rebuffered the net to the first flop of its
chain (``u_drain.beats[5][0]``, 76 um east and 138 um north of the pin) and
took ``input156`` out, leaving its own ``rebuffer381`` at the port. The
repair after global routing then put ``load_slew8359`` in front of that. In
the final DEF the port drove ``load_slew8359``, then ``rebuffer381`` and
``load_slew8365``, and then the flop's scan input. None of these buffers is
dont_touch, because only the inputs named in ``FLOOR_PORT_BUFFERS`` get a
dont_touch buffer of their own after global placement. Four other scan
inputs (8, 10, 17 and 24) also met a repair buffer at the pin but kept their
port buffer behind it. Sign-off's electrical check accepts any buffer
between a port and its logic, and at the top it found no bare port. The scan
shift check shifted its chain of 1,953 registers without an error. We left
the port as it was, because the base layers were frozen from release 2.0 on
and the metal-only change that followed could add no cell. The top laid out
again from the sources goes through the same steps, and whether a scan input
is bare again shows in its release run's records.

Clock tree
----------

Each partition clocks every register and SRAM from one clock gate, which the
clock tree step places on the first row right above the clock pin. The tree
starts at the gate's output, and the tree builder takes the SRAM clock pins
as sinks of the same tree, each on a leaf buffer of its own, so that they are
clocked with the registers (``runs/bank-2.rst``). The tree is built with a
skew limit of 30 ps, which leaves 10 ps of the 40 ps inside a partition for
routing and extraction.

=============  ===========  ==========  ==========  ==========================
Level          Latency, SS  Spread, SS  Spread, FF  SRAM pins from mean, SS
=============  ===========  ==========  ==========  ==========================
vfe_bank       246 ps       13.0 ps     11.9 ps     -5.1 to -1.9 ps
vfe_encoder    244 ps       8.4 ps      7.0 ps      -1.4 to +3.7 ps
=============  ===========  ==========  ==========  ==========================

The spread counts the registers and the SRAM clock pins together, each
midway between its early and late arrival, on the extracted final layout.
Sign-off's own skew, which counts the registers alone, is 12.3 ps in the bank
and 8.5 ps in the encoder.

Routed partitions
-----------------

.. image:: images/vfe_bank_routed.png

.. image:: images/vfe_encoder_routed.png

The bank (first picture) and the encoder, routed on M2 to M6, with the rails
and M1 hidden.

Spare cells
-----------

Every level carries groups of spare cells, so that a later change can be made
in the metal layers alone. A group holds a few of each common gate, a clock
gate and two scan flops, with every input tied to a tie cell of its own group
and every output left open. The stage ``flow/common/spares.tcl`` places them
right after the power grid, before global placement, as FIXED and dont_touch
instances, so the placer works around them and no repair, tree, scan, fill or
timing ECO step moves, sizes, removes or uses them. They are not in the RTL,
so the synthesis counts and the proofs of the RTL are unchanged. The flops'
clock, scan enable and scan input are tied too, which keeps them off the
clock tree and off the scan chains.

The mix follows the cells that the CLAMPED_POINTS patch of release 1.3
needed (``runs/eco-3.rst``: 379 cells, among them 69 inverters, 68 buffers,
about 120 AND-OR and OR-AND gates, 31 flops, 12 NOR2, 3 NAND2 and 2 XOR2)
and the netlists, whose most common flop is SDFHx1 in the regular flavour
(2,876 of the bank's 3,108 flops at release 1.3). All spare cells are regular
threshold cells, so they add nothing to the SLVT share.

=============  ==========  ================================================================
Cell           Per unit    Reason
=============  ==========  ================================================================
INVx2          2           The commonest gate of the patch and of every netlist, and the
                           usual fix for a wrong polarity.
BUFx2          1           A repeater for a net that a change makes longer.
NAND2x1        1           Universal two-input gates. With an inverter they stand in for
NOR2x1         1           the AND2, OR2 and larger AND and OR gates that the patch used.
AOI22x1        1           The patch's largest share was AND-OR logic (AO32, OA332). A
OAI22x1        1           2-2 AOI or OAI with inverters makes a mux or a two-term select.
XNOR2x1        1           Compares and parity, which no other spare can form in one cell.
ICGx1          1           A new enable for a register bank, in the design's own clock gate.
SDFHx1         2           The design's most common flop, already a scan flop, for a new
                           state bit or a pipeline stage.
TIELOx1        1           Ties every input of the unit's cells low.
=============  ==========  ================================================================

A group holds this unit once at the top and several times in a partition,
so that the spare cells come to about 1.5% of each level's standard cells:

===========  ======  ==============  =========  ======  ===========  ==============  ===========
Level        Repeat  Cells a group   Pitch, um  Groups  Spare cells  Share           Worst reach
===========  ======  ==============  =========  ======  ===========  ==============  ===========
vfe_bank     3       33 and 3 ties   47         9       297          1.8% of 16,278  48.9 um
vfe_encoder  5       55 and 5 ties   49         6       330          1.6% of 21,101  48.3 um
porgy_vfe    1       11 and 1 tie    34         60      660          1.6% of 40,297  49.8 um
===========  ======  ==============  =========  ======  ===========  ==============  ===========

Spare cells count without the tie cells, against the other standard cells
of the final layout (fill, taps and decaps aside) of run ``spares-1``.

The grid
~~~~~~~~

Every standard cell must lie within 50 um, Manhattan distance, of a complete
spare group, counted to the group's farthest cell. The groups stand on a
staggered grid: rows one pitch apart, points two pitches apart along a row,
and every other row shifted by one pitch. The Manhattan circles of radius one
pitch around such points tile the plane, so every point is within one pitch
of a grid point, and the pitch starts at the 50 um of the reach. A grid point
serves the cell area nearer to it than to any other point. Its group goes
where it fits closest to the farthest of that area, which moves the groups of
points over a macro or a partition into the channels beside it. Points that
serve no cell area get no group.

The groups keep out of the blocks' cut rows and halos, out of every placement
blockage and, at the top, out of the port register rows beside each
partition's and SRAM's pin edge (6 um, the 2.2 um cut and ten rows). All of
these are found by query of the floorplan, as are the blocks' pin edges. Each
group packs into rows 3.8 um wide, which fits the 4.3 um of rows left in the
top's channels between partitions. The script ``flow/scripts/spare_grid.py``
then measures the reach from every row position, one per micron, and shrinks
the pitch by 1 um until the worst is within 50 um.

The pitch that this gives follows each level's shape. In the bank the five
macros fill the north two thirds, so the groups stand in the south band and
the macro channels, and 47 um is enough. The encoder's cell area is
an L around its two weight macros (49 um). At the top the point
store's 10 um pin channel is held for its port registers and gets no group,
so the middle of that channel, 83 um from either end, must be reached from
the front end's strip and from the channel east of macro B. That, and the
vertical channels between the partitions, which hold only a group's width,
take the pitch down to 34 um.

.. image:: images/porgy_vfe_routed.png

The layout pictures mark the spare groups as highlighted cells.
``make checks`` measures the groups on every final layout, and CI's floorplan
check measures them on the bank's placed layout (:doc:`checks`, Spare cells).

Release 2.1's metal change took 29 cells from six of the top's groups, all
around the register file and the ends of the clamped-point counter's buffer
chains (:doc:`eco`, Metal-only change). The top is now laid out again from
the sources, which hold that change, and the new layout places fresh spare
groups, so no spare cell of any level is used.

Checks
------

The flow itself stops where a macro is illegal or a supply is not connected,
so that CI fails through the bank's global placement. After the macro
placement every macro must lie inside the core, on the manufacturing grid,
fixed, clear of the others and, for an SRAM, upright. After the power grid
and again after global placement every supply pin must be on a net of its
kind, and each supply net must pass the grid check. A tap taken off VDD and an
SRAM moved onto its neighbour were both seen to stop the flow (``FLW-0931``,
``FLW-0945``).

``make check-floorplan`` runs ``flow/scripts/check_floorplan.py`` on the
placed levels. It holds the starting utilization to its target within one
point, the macros to the core, to upright orientations with free pin edges and
to their keep-outs, the pins to their edges and layer, the clock pin to the
middle of the spine edge, the top's bank orientations, channels and aspect
ratio, the scan chains to their count with every scan flop stitched, and the
routing layers to M6 in the partitions and M7 at the top.

The top is placed against views of the routed partitions, which
``make abstracts`` writes to ``build/flow/abstract`` from each partition's final
database: a LEF, and a slow and a fast Liberty view, each from a session with
only that corner's libraries and an SDC without the ports' driving cells. The
SRAMs inside have only one Liberty view, so figures that rest on them are
estimates.
