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
   chains (Scan chains, below).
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
placement and clock tree. Only the new flops (as new clock sinks) and the
removed gates are excepted. Its ``equiv`` check proves the patched netlist
equal to the ECO's synthesis and its ``rtl`` check to the ECO's RTL,
register by register. The team's equivalence checker runs after the sign-off runs
(``make equivalence-porgy_vfe``) in two proofs: the patched netlist against
the new synthesis netlist, and that netlist against the RTL. The
testbench checks the register after every tile of every run
(:doc:`verification`).

Figures
-------

The patch of the released top with the RTL of commit c813e87 and the flow
of commit e9d945b (run ``eco-2``, ``runs/eco-2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - cells added (sign-off frozen check)
     - 354, 31 of them flops
   * - cells removed
     - 159
   * - released cells resized or moved
     - 0 and 0
   * - nets rerouted (sign-off frozen check)
     - 1,271
   * - released register pins rewired
     - 65
   * - setup slack, func at SS (sign-off)
     - +5.9 ps (release: +25.3 ps)
   * - hold slack, func at FF (sign-off)
     - +12.2 ps (release: +12.1 ps)

The worst setup path after the patch runs from the index adders into a new
clamp flag (``u_quantizer.s2_high[1]`` to ``u_quantizer.clamped_above[0]``).
The map below shows the new gates and flops and the places of the removed
gates, on the whole die and on the patched region. The removed gates sat at
the register block and the bridge in the spine. The new cells lie beside the
cells on their nets: there, between the two point-store macros where the
quantizer sits, and along the east edge of ``u_bank1``. It is drawn by
``make picture-patch-porgy_vfe``.

.. image:: images/porgy_vfe_patch.png
   :width: 100%

The new flops are not on the scan chains, since the flow adds no scan cells
after the release's stitching. The chains of the release shift as before
(``check-scan``).
