Functional ECO
==============

Releases 1.2 and 1.3 add the read-only register CLAMPED_POINTS (0x018) to
the routed top of release 1.1 as a functional ECO, the way a block owner
changes a block after hand-off. The partitions and the rest of the top stay
as released. The
register counts the points of the last completed tile that the quantizer
clamped on at least one axis (:doc:`interface`, Registers).

The change
----------

The RTL change touches four places of the top:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Change
   * - quantizer (``u_quantizer``)
     - registers the index mux's selects of every axis, below 0 and above
       255, with the key in stage 3 (``clamped_below``, ``clamped_above``),
       and counts the points with any of them set a stage later in two
       six-bit halves, the upper half taking the lower half's carry a cycle
       late (``clamped_carry``, ``clamped_low``, ``clamped_high``). A tile
       start clears them.
   * - register file (``u_host.u_regs``)
     - copies the count into ``clamped_points`` when LAST_VOXELS is loaded,
       and reads it at 0x018
   * - bridge (``u_host.u_bridge``)
     - sends 0x018 to the core domain instead of answering it as unmapped
   * - top and host interface
     - carry the twelve count bits from the quantizer to the register file

The counter runs behind the key because a first patch, which counted in
stage 3 with one twelve-bit increment, missed setup by 68 ps at SS from the
index adders through the count enable into the carry chain (run ``eco-1``).
A single registered flag then still missed by 11 to 31 ps, because the patch
rebuilt its cone from the middle of the index adders, so the flags are now
the selects that the released index logic already computes (run ``eco-2``).
The count is read only at the end of the tile, long after the last carry has
settled.

Sources of the ECO
------------------

The released design's sources and scripts stay as they are, so that make
rebuilds the released top exactly. The change lives in ``eco/`` as two
patches, which ``make eco-source`` applies with ``patch -p1`` to a copy of
``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` under
``build/eco/source``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Content
   * - ``eco/clamped_points_rtl.patch``
     - the quantizer's flags and counter, the register and its read path
   * - ``eco/clamped_points_bench.patch``
     - the reference model's count, the test cases with clamping tiles and
       their ``clamped.hex`` files (written by ``model/gen_cases.py`` in the
       copy), and the testbench's checks, which read the copy's cases

``scripts/eco_design.py`` then writes ``build/eco/design.json``, the copy's
design JSON with every file named from the project's root. The ECO's
sign-off configuration ``signoff/porgy_vfe_eco.toml`` reads it, and the ECO's
synthesis runs from the copy, so its cells are named as the released
synthesis names them.

How the patch is made
---------------------

``make signoff`` builds the partitions as always, and the top from the
released sources through every stage to its timing ECO, as in the release.
``make patch-porgy_vfe`` then carries the ECO's synthesis into that routed
database in a flow stage of its own (the ``patch`` variant,
``flow/common/patch.tcl``):

1. The ECO's copy of the RTL is synthesized as the top always is.
2. ``flow/scripts/eco_patch.py`` takes the fan-in cones of the new registers
   and of the registers that the change reaches (the bridge's, the read data
   and error registers of the register file) from the new netlist. A cone
   stops at register outputs, ports, macro and partition pins, and at any net
   that the released netlist already has, found by its structure or by its
   value under 65,536 random input words, or as the complement of such a
   net, taken through one inverter. It writes the edits as odb commands.
3. The stage applies them. Released gates that then drive nothing are
   removed, round after round.
4. Each new cell starts at the mean place of the cells on its nets. A new
   flop with no released flop of its module and clock within 20 um starts at
   the nearest one instead. The cells are legalized into free sites with
   every released cell LOCKED, so no released cell moves. The new flops join
   the leaf clock net of the nearest flop of their own module and clock, so
   the tree keeps its cells and places.
5. The new flops become scan flops and are spliced into the release's scan
   chains (see Scan, below).
6. Slew and load, then setup with 30 ps of margin and hold, are repaired on
   the new cells and the nets they touch, with every released cell and every
   other net set dont_touch. Only the nets whose pins changed lose their wires, and
   global and detailed routing run incrementally. Fill goes back in, and the
   final report writes the database, DEF, netlist, SPEF, SDC and GDS with the
   M9 supply pins.
7. The cells removed are written to ``removed.txt`` and the counts to
   ``patch.json``. ``flow/scripts/frozen_except.py`` writes the removed list
   and the reason, with the patch's counts, into the ECO configuration's
   frozen table, and the stage fails when the committed table no longer
   matches.

Plan and bounds
---------------

The ECO's sign-off configuration holds the patch to its plan with goals of
its own. No released cell may move or change size, since only new cells
are legalized and repaired. The ECO's synthesis adds 308 cells that the
released netlist lacks (277 gates and 31 flops, the patch's edit list).
Repair of the new nets added 46 buffers at release 1.2, and the scan splice
adds a lockup latch where a chain changes clock branch. The bound on cells
added is 450, which leaves about half the copied cells again for repair and
scan. The nets rerouted are the new and rewired nets and the released nets
whose wires the incremental route takes up around them (1,271 at release
1.2). Their bound is 1,600.

How it is checked
-----------------

The sign-off command judges the patched top with ``signoff/porgy_vfe_eco.toml``
as any other layout, with the same locked limits as the released top, and
compares it with the released one. Its frozen table starts from the released top's
final DEF and keeps the ports, supply and signal pins, pin order, outline,
placement and clock tree. Only the new flops and lockup latches (as new
clock sinks) and the removed gates are excepted. Its ``equiv`` check proves the patched netlist
equal to the ECO's synthesis and its ``rtl`` check to the ECO's RTL,
register by register. The team's equivalence checker runs after the sign-off runs
(``make equivalence-porgy_vfe``) in two proofs: the patched netlist against
the new synthesis netlist, and that netlist against the RTL. The
testbench checks the register after every tile of every run
(:doc:`verification`).

Figures
-------

The patch of the released top with the scan splice, at commit fe47290
(run ``eco-3``, ``runs/eco-3.rst``), with the figures of release 1.2's
patch (run ``eco-2``) beside it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - eco-3
     - eco-2
   * - cells added (sign-off frozen check)
     - 379, 31 of them scan flops and 2 lockup latches
     - 354, 31 of them flops
   * - cells removed
     - 159
     - 159
   * - released cells resized or moved
     - 0 and 0
     - 0 and 0
   * - nets rerouted (sign-off frozen check)
     - 1,284
     - 1,271
   * - released register pins rewired
     - 65
     - 65
   * - setup slack, func at SS (sign-off)
     - +25.9 ps
     - +5.9 ps
   * - hold slack, func at FF (sign-off)
     - +12.1 ps
     - +12.2 ps

The release's own top has +25.3 ps of setup and +12.1 ps of hold. Release
1.2's worst path ran from the index adders into a new clamp flag
(``u_quantizer.s2_high[1]`` to ``u_quantizer.clamped_above[0]``). In eco-3
the repair took setup with ``scan_en`` held off, so the released ``scan_en``
paths no longer stopped it, and that path has +31.9 ps. The worst path is
the release's own, from ``m_axis_vox_tready`` into the drain's data
registers.
The map below shows the new gates and flops and the places of the removed
gates, on the whole die and on the patched region. The removed gates sat at
the register block and the bridge in the spine. The new cells lie beside the
cells on their nets: there, between the two point-store macros where the
quantizer sits, and along the east edge of ``u_bank1``. It is drawn by
``make picture-patch-porgy_vfe``.

.. image:: images/porgy_vfe_patch.png
   :width: 100%

Scan
----

The patch stage also puts the new flops on the scan chains, in
``flow/common/patch_scan.tcl``. It runs after the new flops have joined their
leaf clock nets and before the repair, so the rewired scan nets are repaired,
legalized and routed with the rest of the patch. Every new flop is a
DFFHQNx1, and it is swapped for an SDFHx1 as the release's swap does. Both
cells have only a QN output, so D, CLK and QN carry over unchanged, and the
count enable and the tile-start clear stay in the D logic in front of the
flop. SE is taken from the ``scan_en`` net of the nearest released flop.

A new flop goes into the chain right behind the nearest released flop on its
own clock branch (the same clock gate, or the same clock net where no gate
drives it), as long as that chain stays within the release's longest chain of
1,947 registers. The pin that followed the released flop moves to the new
flop's output, so any hold buffers of the release stay in front of the new
flop. All 31 new flops are on ``core_clk``, but the four ``core_clk`` chains
of the top already hold 7,787 registers, one less than 4 x 1,947. The flops
that find their chain full are therefore appended, as one segment, to a chain
that runs through a partition, between the partition's scan output and the
output buffer of its port. The stage takes the chain whose scan output and
port give the shortest detour past the new flops, orders the segment by
nearest neighbour with each clock branch kept together, and adds a DLLx1
lockup latch wherever the segment changes branch, starting at the partition
itself. A latch is clocked from the leaf net of the launching side and placed
at the launching pin, where that leaf net already runs.

In this patch none of the new flops found room in the top's own chains, so
all 31 went behind ``u_bank0``:

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 10 38

   * - Chain
     - Clock
     - Before
     - After
     - Change
   * - ``scan_in[0]`` to ``scan_out[0]``, through ``u_bank0``
     - ``core_clk``
     - 777
     - 808
     - the 19 counter and flag flops of ``u_quantizer``, then the 12
       ``clamped_points`` flops of ``u_host.u_regs``, after
       ``u_bank0/scan_out[0]``
   * - ``scan_in[1]`` to ``scan_in[19]``, through the partitions
     - ``core_clk``
     - 777, 859 or 856
     - the same
     - none
   * - ``scan_in[20]`` to ``scan_in[22]``, the top's chains 0 to 2
     - ``core_clk``
     - 1,947 each
     - the same
     - none, because each is full
   * - ``scan_in[23]``, the top's chain 3
     - ``core_clk``
     - 1,946
     - 1,946
     - none, because no new flop has its nearest flop of the same branch
       there
   * - ``scan_in[24]``, the top's chain 4
     - ``hclk``
     - 92
     - 92
     - none, because no new flop is on ``hclk``

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Lockup latch
     - Clock net
     - Between
   * - ``scan_lockup_eco_0``
     - ``clknet_leaf_1_core_clk``, the leaf of ``u_bank0``'s clock pin
     - ``u_bank0/scan_out[0]`` and ``u_quantizer.clamped_above[2]``
   * - ``scan_lockup_eco_1``
     - ``clknet_leaf_44__08979_``, the leaf of
       ``u_quantizer.clamped_below[0]``
     - ``u_quantizer.clamped_below[0]`` and
       ``u_host.u_regs.clamped_points[3]``

The longest chain stays at 1,947 registers, so the shift time of a pattern
does not change. The patch log gives every changed chain in the stitching's
own form (``Scan chain N: CLOCK, LEN registers, IN to OUT.``, or ``Scan chain
through PARTITION: CLOCK, N registers of the top after PIN, IN to OUT.``),
its length before the patch and every flop that it inserted.
``check-scan`` traces the patched top, checks that every new flop is a scan
flop on a chain that the log lists it in and that no chain is longer than
1,947 registers, and shifts every chain. The new latches are excepted from
the frozen table's clock tree by the pattern ``scan_lockup_eco_*``, because
each adds a sink to a released leaf clock net.
