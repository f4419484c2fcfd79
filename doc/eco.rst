Functional ECO
==============

A functional ECO carries an RTL change into the routed top after hand-off,
the way a block owner changes a block that has already been laid out. The
partitions and the released top's cells, places, pins and clock tree stay as
they are. Only the logic that the change needs is synthesized again, copied
into the routed database, placed in free sites and routed incrementally.
Release 1.3 added the register CLAMPED_POINTS this way (:doc:`releases`,
Releases 1.2 and 1.3). Release 2.0 folds that change into the sources and
lays every level out again, so no level is patched by default and the
machinery below waits for the next change.

Sources of an ECO
-----------------

The released sources stay as they are while an ECO is open, so that make
still rebuilds the released top exactly. The change lives in ``eco/`` as
patches taken from the project's root, which ``make eco-source`` applies with
``patch -p1``, in name order, to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/cases/`` and ``design.json`` under ``build/eco/source``. Without a
patch the copy equals the released sources, as it does now (Metal-only
change, below). ``scripts/eco_design.py`` then writes
``build/eco/design.json``, the copy's design JSON with every file named from
the project's root. The ECO's synthesis (``build/eco/synth/porgy_vfe/synth.v``)
reads the copy with the top's own constraints and script, so its cells are
named as the released synthesis names them.

An ECO adds the following to the repository:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Content
   * - ``eco/*.patch``
     - the RTL change, and the reference model, test cases and testbench
       checks that go with it
   * - ``signoff/porgy_vfe_eco.toml``
     - the sign-off configuration of the patched top. It reads
       ``build/eco/design.json``, the ECO's synthesis and the ``patch``
       variant's layout, and holds the frozen table and the goals.
   * - ``PATCH_REGISTERS_porgy_vfe`` in ``flow/flow.mk``
     - the released registers whose logic the change reaches, as patterns
       (``u_host.u_bridge.*``). It is empty by default, and the patch target
       fails until it is set.
   * - ``FLOW_PATCH_LEVELS`` in ``flow/flow.mk``
     - ``porgy_vfe`` while the ECO is released as a patch, so that the
       equivalence proofs, the hand-off and the pictures take the patch's
       layout as the top's final one. It is empty by default.

How the patch is made
---------------------

``make patch-porgy_vfe`` carries the ECO's synthesis into the routed database
of the top's timing ECO stage (the ``eco`` variant's ``6_final.odb``), in a
flow stage of its own (the ``patch`` variant, ``flow/common/patch.tcl``). The
target makes the copy and the ECO's synthesis first where they are out of
date.

1. The copy of the RTL is synthesized as the top always is.
2. ``flow/scripts/eco_patch.py`` takes from the new netlist the fan-in cones
   of the new registers and of the registers named in
   ``PATCH_REGISTERS_porgy_vfe``. A cone stops at register outputs, ports,
   macro and partition pins, and at any net that the released netlist
   already has, found by its structure or by its value under 65,536 random
   input words, or as the complement of such a net, taken through one
   inverter. The edits are written as odb commands.
3. The stage applies them. Released gates that then drive nothing are
   removed, round after round.
4. Each new cell starts at the mean place of the cells on its nets. A new
   flop with no released flop of its module and clock within 20 um starts at
   the nearest one instead. The new cells are legalized into free sites with
   every released cell LOCKED, so no released cell moves. The new flops join
   the leaf clock net of the nearest flop of their own module and clock, so
   the tree keeps its cells and places.
5. The new flops become scan flops and are spliced into the released scan
   chains (see Scan, below).
6. Slew and load, then setup with 30 ps of margin and hold, are repaired on
   the new cells and the nets they touch, with every released cell and every
   other net set dont_touch. Setup is taken with ``scan_en`` held off, as
   sign-off's functional mode takes it. Only the nets whose pins changed lose
   their wires, and global and detailed routing run incrementally. Fill goes
   back in, and the final report writes the database, DEF, netlist, SPEF, SDC
   and GDS with the M9 supply pins.
7. The removed cells are written to ``removed.txt`` and the counts to
   ``patch.json``. The target then runs ``flow/scripts/frozen_except.py
   --check`` on the ECO's sign-off configuration and fails when its frozen
   table no longer matches the patch (see Frozen table, below).

Scan
----

The patch stage puts the new flops on the scan chains in
``flow/common/patch_scan.tcl``. It runs after the new flops have joined their
leaf clock nets and before the repair, so the rewired scan nets are repaired,
legalized and routed with the rest of the patch. Every new DFFHQN or DFFLQN
flop is swapped for the SDFH or SDFL of the same drive and flavour, as the
release's own swap does. Both have only a QN output, so D, CLK and QN carry
over unchanged, and enables and clears stay in the D logic in front of the
flop. SE is taken from the ``scan_en`` net of the nearest released flop. Any
other new register stops the stage.

A new flop goes into the chain right behind the nearest released flop on its
own clock branch (the same clock gate, or the same clock net where no gate
drives it), as long as that chain stays within the released top's longest
chain. The stage traces that length itself from the chains. The pin that
followed the released flop moves to the new flop's output, so any hold
buffers of the release stay in front of the new flop.

Flops that find their chain full are appended, as one segment, to a chain
that runs through a partition, between the partition's scan output and the
output buffer of its port. The stage takes the chain whose scan output and
port give the shortest detour past the new flops, orders the segment by
nearest neighbour with each clock branch kept together, and adds a DLLx1
lockup latch (``scan_lockup_eco_N``) wherever the segment changes branch,
starting at the partition itself. A latch is clocked from the leaf net of the
launching side and placed at the launching pin, where that leaf net already
runs.

The patch log gives every changed chain in the stitching's own form
(``Scan chain N: CLOCK, LEN registers, IN to OUT.``, or ``Scan chain through
PARTITION: CLOCK, N registers of the top after PIN, IN to OUT.``), its length
before the patch and every flop that it inserted. ``check-scan`` traces the
patched top, checks that every new flop is a scan flop on a chain that the log
lists it in and that no chain is longer than the released top's longest, and
shifts every chain (:doc:`checks_sim`).

How it is checked
-----------------

The sign-off command judges the patched top with the ECO's configuration as
any other layout, with the same locked limits as the released top, and
compares it with the released one through the frozen table and the goals.

Frozen table
~~~~~~~~~~~~

The frozen table starts from the released top's final DEF (the ``eco``
variant's ``6_final.def``) and keeps the ports, supply and signal pins, pin
order, outline, placement and clock tree. Only the new flops and lockup
latches, which add sinks to released leaf clock nets, and the removed gates
are excepted. The latches are excepted by the pattern ``scan_lockup_eco_*``.

The removed gates are not written by hand. ``frozen_except.py``, run without
``--check``, writes the names from ``removed.txt`` into the ``except`` list
between two marker lines, and a reason with the patch's counts after a third,
so the configuration must hold each marker exactly once::

    # removed by the patch, written by flow/scripts/frozen_except.py from its removed.txt
    # end of the removed cells
    # reason written by flow/scripts/frozen_except.py from the patch's counts

The first two are indented by four spaces inside the list, and the third
stands on the line above ``reason``. The wording of that reason still names
CLAMPED_POINTS and its read and decode logic, so it must be changed in the
script for the next ECO.

Goals
~~~~~

The configuration holds the patch to its plan with goals of its own. No
released cell may move or change size (``cells_moved`` and ``cells_resized``
at most 0), since only new cells are legalized and repaired. The bound on
``cells_added`` is the patch's edit list plus room for repair and the scan
splice, about half as many cells again. The bound on ``nets_rerouted``
covers the new and rewired nets and the released nets whose wires the
incremental route takes up around them, with some margin over a first patch
run. Release 1.3's plan gave 450 and 1,600 (:doc:`releases`, Releases 1.2 and
1.3).

Equivalence
~~~~~~~~~~~

The configuration's ``equiv`` check proves the patched netlist equal to the
ECO's synthesis, and its ``rtl`` check proves that synthesis equal to the
copy's RTL, register by register. The team's equivalence checker does the
same in two proofs with ``make equivalence-porgy_vfe``, given the patch's
layout and the ECO's synthesis and sources (see Running an ECO). The
testbench runs on the copy's sources, so it checks the changed function
after every tile of every run (:doc:`verification`).

Running an ECO
--------------

``make signoff`` lays out and signs off the released design alone. The ECO
then runs on that build::

    make signoff THREADS=8
    make patch-porgy_vfe
    signoff run signoff/porgy_vfe_eco.toml -j 4 > build/signoff/porgy_vfe_eco.log 2>&1
    make equivalence-porgy_vfe FLOW_PATCH_LEVELS=porgy_vfe \
        EQ_TOP_SYNTH=build/eco/synth/porgy_vfe/synth.v EQ_TOP_DESIGN=build/eco/design.json
    make checks
    make checks-sim CHECK_DESIGN=build/eco/design.json
    make handoff check-handoff FLOW_PATCH_LEVELS=porgy_vfe

The own checks take the patch's layout and the ECO's configuration wherever
a patch was written. Release 1.3 ran the copy, the patch and the ECO's
sign-off inside ``make signoff``. A release that ships a patch needs those
steps put back into that target.

``make picture-patch-porgy_vfe`` draws a map of the patch: its new gates and
flops, and the places of the removed gates. It writes
``doc/images/porgy_vfe_patch.png``, which holds release 1.3's map, and it
picks the new flops out by the names of CLAMPED_POINTS's registers, so both
must change before it draws another patch.

Metal-only change
-----------------

Release 2.1 added STATUS.CLAMPED and INT_ENABLE[2] (:doc:`interface`,
Registers) as the first metal-only change, and release 2.2 kept its layout.
The top kept every cell, place and size, its fill included, and the change
was built from spare cells (:doc:`floorplan`, Spare cells) and new wiring
alone. The partitions were untouched. ``make metal-porgy_vfe`` writes such a
change as the ``metal`` variant of the top, from the routed database of the
ECO stage, and while the change is released that variant is the top's final
layout (``FLOW_METAL_LEVELS``, with the plan named in
``METAL_PLAN_porgy_vfe``).

The change is now part of the sources, and the top is laid out from them
again. Both variables are empty, so the top's final layout is the ECO stage's.
The change's patches and plan are kept in ``eco/release-2.1/``, which make
does not read, and they run at release 2.2's commit 779ed72, whose sources and
layout they were made for. The rest of this section describes the change as
release 2.1 made it, which is also how the next one would be made.

Plan
~~~~

We started from the ECO's synthesis and the patch stage's cone extraction
(``eco_patch.py``, with the spare cells left out of the released netlist).
On the register file it found two new registers and three released sinks
whose logic changes: the D inputs of ``irq_level``, ``hold_rdata[7]`` and
``hold_rdata[2]``. Its other hits were sinks whose logic synthesis built
another way with the same function. The synthesized cones used AO, OA and
wide AND cells that no spare group holds, so the gates were drawn again by
hand in the forms that a group offers, reading released nets that the same
random-word search found:

* the set condition is ``last_voxels_load`` and the OR of the twelve count
  bits. The bits are read where their buffer chains end beside the register
  file, and the latest ones (bit 0, and bits 1 and 6, which exist there only
  inverted) enter the shortest branch of the tree;
* STATUS.CLAMPED's next state is ``!rst & (set | (status & !(write_status &
  wdata[7])))``, in which the set wins;
* INT_ENABLE[2] reuses the load and hold enables of INT_ENABLE[1:0];
* the new irq term and the two read bits are ORed in front of the released
  flops' D pins. ``hold_rdata[7]`` reads the complement of its old D logic,
  which leaves the released inverter that drove that pin with no load.

The plan is ``eco/release-2.1/clamped_irq.metal.json``. It names for each gate
its function, its inputs and the group that takes it. ``metal_plan.py`` picks
the cell in that group, checks the plan's five D functions against the ECO's
synthesis in 65,536 random words (it stops if any word differs) and writes the
edits. A group holds one NAND2, NOR2, AOI22, OAI22 and XNOR2, two inverters
and two flops, and a function can take a cell of another kind with some pins
on one net or left on the tie: NOR2 as an AOI22 with both pins of each pair
joined, NAND2 as an OAI22 joined the same way or as an AOI22 with its B pins
tied, and an inverter as an XNOR2 or NOR2 with B tied. Counted against the six
groups within reach of the register file and the count bits' nets:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Function
     - Gates in the plan
     - Cells that take them
     - Cells of that kind in the six groups
   * - NOR2
     - 7
     - 4 NOR2, 3 AOI22
     - 6 NOR2
   * - NAND2
     - 7
     - 6 NAND2, 1 OAI22
     - 6 NAND2
   * - AOI22
     - 2
     - 2 AOI22
     - 6 AOI22
   * - OAI22
     - 5
     - 5 OAI22
     - 6 OAI22
   * - Inverter
     - 6
     - 5 INV, 1 XNOR2
     - 12 INV, 6 XNOR2
   * - Flop
     - 2
     - 2 SDFHx1
     - 12 SDFHx1

Twenty-nine spare cells were used, from groups ``spare_g6_2``, ``g6_4``,
``g6_6``, ``g7_3``, ``g7_5`` and ``g8_4``:

.. include:: eco_metal_plan.rst

Mapping, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~

A used spare leaves its group's tie only on the pins that the plan uses, and
its other inputs stay tied. Its output gets a net of its own
(``eco_<signal>``), and the three released D pins move to the new outputs. No
other released pin is touched, except the scan input described below.

Each spare flop is clocked from the leaf net of the nearest released flop
that shares its clock in the ECO's synthesis (the ungated ``core_clk``), and
takes that flop's ``scan_en`` net. It is spliced into that flop's chain right
behind it: the spare's SI joins the chain's net, and the first pin behind it
whose fanout is scan alone moves to the spare's QN. A buffer that also feeds
logic stays where it is, so the splice never moves a functional load.
In release 2.1, STATUS.CLAMPED's flop (``spare_g6_4_flop_1``) followed
``slice_rst[1]`` and INT_ENABLE[2]'s (``spare_g8_4_flop_0``) followed
``hold_rdata[9]``. Both neighbours were on the chain of ``scan_in[21]``, which
grew from 1,955 to 1,957 registers. Neither needed a lockup latch.

Timing and routing
~~~~~~~~~~~~~~~~~~

No repair runs, since it would add or size cells. Timing was closed by the
plan itself. The critical path ran from count bit 0, whose chain of
buffers ends about 610 ps after the clock edge, through the OR tree into
STATUS.CLAMPED. The first plan put the tree's gates wherever a greedy pick
found cells and missed by 155 ps, and grouping the tree in the three groups
beside the count bits' nets still missed by 33 ps. Reading the late bits
one buffer earlier and moving bit 0 into the shortest branch closed it
(runs/metal-1). No spare buffer was needed.

Only the nets whose pins changed are routed again, with global routing limited
to M2 to M4 for them. Their wires are kept, so the detailed router reroutes
each from what it has. It still redraws whole nets, so released nets that ran
on higher layers lose segments there, and release 2.1's change touched the
masks of M1 to M7 and V1 to V6. M8, M9, V7 and V8, the power grid's top, were
untouched, and the frozen table holds them.

Touching fewer masks
~~~~~~~~~~~~~~~~~~~~

Each mask that changes is a new reticle, so the cost of a metal change
follows the number of masks more than the number of nets. Release 2.1's
change redrew 70 nets and about 2,300 segments in run ``metal-1``, after
3,900 when the nets' wires were destroyed first. The change's record in
release run ``clean-9`` lists the segments that changed by layer:

======  =====  =====  =====  =====  =====  =====  =====
Layer   M1     M2     M3     M4     M5     M6     M7
======  =====  =====  =====  =====  =====  =====  =====
Wires   241    692    427    301    268    141    33
Vias    241    298    140    124    75     63
======  =====  =====  =====  =====  =====  =====  =====

The vias in each column join that metal to the one above, from V1 (M1 to
M2) to V6 (M6 to M7). Global routing kept the
changed nets on M2 to M4, so the M5 to M7 segments come from detailed
routing, which rips up a net whole, released segments included, and routes
it again on whatever layers it finds free. A later change could keep to M1 to M4 and V1 to V3, seven masks of the
thirteen, with three steps:

* Hold every released wire. In a scratch session read from the DEF, each
  released net is made special, with its present shapes as special wires,
  so the router routes around them and never removes them.
* Route only the new connections, on a band of layers. A released net that
  gains a load gets a new branch from its nearest wire to the new pin, and
  one that loses a load loses only the stub to that pin. The new nets and
  branches are routed with the layers limited to M1 to M4, in global and in
  detailed routing. The routed wires are then spliced into the patched DEF.
* Hold the rest in sign-off. The configuration's ``[frozen]`` table then
  lists M5 to M9 and V4 to V8 among its fixed layers, so a wire that strays
  there fails.

The band needs free tracks between the spares and the pins they join, which
the change's global route must show before any detailed routing. A stub
left on a released net after a load is removed adds capacitance and antenna
area, and both must be checked again.
This flow has not been built or run, so its figures are not known.

Record
~~~~~~

``results/asap7/porgy_vfe/metal/metal.json`` lists the spares used (instance,
master, role, pins and place), the nets rewired, the nets whose wiring
differs from the released DEF and the segments changed on each layer, with
the counts. ``make metal-picture`` draws the change
(``doc/images/porgy_vfe_metal.png``).

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``signoff/porgy_vfe_metal.toml`` judged the change with the top's locked
limits in releases 2.1 and 2.2. It stays in the tree, and ``make signoff`` no
longer runs it. It reads ``build/eco/design.json``, the ECO's synthesis and
the ``metal`` layout. Its frozen table starts from the released top's final
DEF and keeps the ports, pins, pin order, outline, base layers and clock tree,
with only the two spare flops excepted from the tree, since they add sinks to
released leaf nets. Its goals allow no cell added, removed, moved or resized,
and a bound on rerouted nets that is derived from release 2.1's plan in the
configuration, so the next change must derive its own.

In releases 2.1 and 2.2 both proofs of the top ran on the change's final
netlist, against the ECO's synthesis and that synthesis against the patched
RTL. The spare flops kept their names (``spare_g6_4_flop_1``,
``spare_g8_4_flop_0``), and the equivalence checks matched them to
``status_clamped`` and ``int_enable[2]`` by their next-state functions, as
they match any renamed register. The proofs now take the top laid out from
the sources, its synthesis and the sources' RTL.


Hand-written mutants of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check draws its mutants from the whole top, and
in the release runs of 2.1 and 2.2 none of them fell in the new logic. ``make
check-eco-mutants`` therefore runs the bench of the ECO's copy, all twelve
runs in the simulator, on nineteen mutants of the change that
``tests/eco_mutants.json`` lists as exact edits to the copy's ``vfe_regs.sv``.
The copy now equals the sources (Sources of an ECO, above), so the mutants
judge the sources' own RTL and bench. They are the clear winning over the set
at one edge, a set on any load, on odd counts only, from a count of 2, from
the count loaded before, by an abort and one edge late, the clear on bit 6, on
any write or never, either new bit kept through a core reset, INT_ENABLE[2]
not written or not read, STATUS.CLAMPED read at bit 8, the cause enabled by
INT_ENABLE[1], by nothing or never raised, and the cause one ``core_clk``
cycle late. The unmutated copy must pass every run first. An edit whose text
is not found exactly once, or a run that ends without a bench verdict, fails
the check, as a mutant that cannot be judged.

On release 2.2's patched copy (``make check-eco-mutants``, run by hand),
18 of the 19 mutants failed the bench, most in several runs. The cause one
``core_clk`` cycle late survived every run. It is waived in the table, with
its reason, because it meets the specification, which bounds ``irq``'s
latency at one ``core_clk`` cycle and three ``hclk`` cycles after the change
and does not fix it (Register bus in :doc:`interface`). In the twelve
runs at 1.0 ns the bench timed seven sets of STATUS.CLAMPED on their own, at
4.23 to 5.73 ns on the unmutated copy and 4.73 to 6.73 ns on the mutant,
against a bound of 8.5 ns (one ``core_clk`` cycle and three ``hclk`` cycles).
With the design's two-stage synchronizer the latency is at most one
``core_clk`` and two ``hclk`` cycles, so one more core cycle stays inside the
bound's spare ``hclk`` cycle (2.5 ns) at every phase and every core period
from 0.8 to 1.0 ns. The bench times each cause of ``irq`` at every phase of
the two clocks that its runs reach, and prints the count (Interrupt timing
in :doc:`verification`).

The check was seen to fail three ways: with ``--no-waivers`` on that mutant
(``survivors: irq_a_cycle_late``); with a table whose edit for
``enable_not_written`` named text that the file does not hold (``edit text
found 0 times``); and with a simulator command that runs nothing, where the
unmutated copy has no bench verdict.
