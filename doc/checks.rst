Project checks
==============

Porgy-VFE is signed off level by level, with each partition hardened on its
own and the top timed against the partitions' views. Some targets of the
requirements (Targets) only show once the levels are put together, and others
are not measured by the sign-off command at all. The scripts in ``scripts/``
cover them. Each one prints a single line, ``CHECK name PASS figure`` or
``CHECK name FAIL figure``, and exits with 1 on a failure or when an input is
missing or cannot be read. ``make checks`` runs all of them, and
``make check-NAME`` runs one.

The three timing checks link the routed netlists of all levels flat
(``6_final.v`` of the top, one bank and the encoder) and read sign-off's
extraction of each level, the partitions' at every instance
(``read_spef -path``). Each session runs in OpenSTA at one corner with the
top's constraints of the mode and the clocks propagated. The slow corner's
session reads the Liberty at SS and ``SS.spef``, and the fast corner's reads
the Liberty at FF and ``FF.spef``, both from
``build/signoff/CONFIG/parasitics``. CONFIG is the sign-off configuration that
judged the level's final layout. That is the level's own, or its ECO's
(``LEVEL_eco``) where a functional patch was written (:doc:`eco`). ASAP7 has one set of extraction rules, so the two
files hold the same values, but each session still reads its own corner's
file. The router's ``6_final.spef`` is not read, because it carries about 8%
more capacitance than sign-off's extraction of the same wires. A missing
extraction fails the check. A check that is given no
SPEF for some level still reports its figures, but it fails.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 18 18

   * - Check
     - Target
     - How it is measured
     - Inputs
     - What it leaves out
   * - ``check-roundtrip``
     - Mean read: same stage count for every bank, at most 8 cycles, and
       equal to ``MEAN_READ_LATENCY``. Every hop meets 1.0 ns at SS and
       at FF.
     - For each bank, a breadth-first search over register stages from the
       issue register bits (``u_pass2_seq.issue_slot``) through that bank's
       accumulator macro to the first encoder register. Only the bank's
       ``mrd_`` ports and the encoder's ``mean_x``, ``mean_y`` and ``mean_z``
       ports are joined. Each hop is then timed from the registers of one
       stage to the data pins of the next (worst setup slack, func mode), at
       SS and at FF.
     - Final netlists and sign-off's extraction of all levels, the kit's LEF
       for pin directions, the package.
     - Contention and bypasses. The mean valid bit, which takes the same
       route, is not traced.
   * - ``check-skew``
     - Core clock skew at most 100 ps at each corner and across corners,
       with at most 40 ps inside each partition and 40 ps at the top.
     - Arrival (mean of early and late) at every ``core_clk`` register and
       SRAM clock pin of all levels, func mode, at SS and FF. The top's share
       is the spread of its own sinks together with each partition's mean
       arrival. Across corners, each arrival is taken from the mean of its
       corner.
     - Final netlists and sign-off's extraction of all levels.
     - Clock gates, which are not sinks, and ``hclk``.
   * - ``check-flat-timing``
     - No negative setup or hold slack across the hierarchy.
     - Worst and total negative slack, setup and hold, in the func and shift
       modes at SS and FF (four sessions).
     - As above, and the top's SDC of each mode.
     - Paths inside a level that its own sign-off already times the same way.
   * - ``check-ir``
     - Static IR drop at most 3% per rail, shared as 2% for the top and 1%
       inside each partition.
     - The drop per rail from the IR check of each level's sign-off report,
       the top's and the worse partition's added up.
     - ``build/signoff/LEVEL/report.json`` of the three levels.
     - Current density. The sum is an upper bound, since the top's worst point
       need not be the one that feeds the partition's worst cell.
   * - ``check-slvt``
     - SLVT cells at most 25% of the standard cells of each level.
     - Instances whose cell name ends in ``_SL`` over all standard cells of the
       netlist, without taps, fill and decap.
     - Final netlist of each level.
     - Cell area. A partition counts once, not once per instance.
   * - ``check-utilization``
     - Bank 54% and encoder 55% at the start, and the placed layout within
       52 to 68% (bank) and 53 to 69% (encoder).
     - Area of cells, taps and macros over the core, whose box is taken from
       the rows.
     - Placed DEF of each partition (``3_place.def``, or another stage by
       ``CHECK_UTILIZATION_STAGE``).
     - Fill and decap cells.
   * - ``check-channels``
     - Plain channels between partitions, and between the front end's macros
       and the banks, at most 12 um wide.
     - Every pair of blocks that face each other with no block between them,
       at least one of them a partition. The spine (the gap across the die's
       mid height) and the hub across the spine from the encoder hold the
       top's own logic, so they are printed but not judged.
     - The top's DEF (``6_final.def``) and the partitions' LEF views.
     - Gaps between the front end's own macros and to the die edge.
   * - ``check-spares``
     - Every standard cell within 50 um (Manhattan) of a complete spare
       group. Every group holds exactly the mix of ``flow/spares.json``, and
       every spare cell is where it was inserted, tied off, with its outputs
       open.
     - For each cell, the distance to a group is the largest distance from
       the cell's centre to the centres of the group's cells, and the worst
       cell's distance to its nearest complete group is reported. Each spare
       is compared with the level's insertion record.
     - Final DEF of each level, or the placed DEF (``3_place.def``) in CI's
       floorplan check. The insertion record ``spares.json`` of each level's
       ``base`` results, and the top's metal record where ``METAL_RECORD``
       names one.
     - Fill, tap and decap cells, macros and partitions, and the spares
       themselves. Overlaps of the spares are left to the flow's placement checks.

The band of the utilization check reaches 14 points above the starting figure,
because taps, scan, the clock tree and repair buffers are added after the
floorplan is sized. It reaches 2 points below it, since a layout that comes out
emptier than planned was given too large an outline.

Spare cells
-----------

Every level carries groups of spare cells for a later metal-only ECO. They are
placed before global placement on a regular grid over the level's standard
cells, as FIXED and dont_touch instances. A group of a level holds each kind of
``flow/spares.json`` (``count`` cells) as many times as the level's ``repeat``,
and as many tie-low cells. With a repeat of 2 that is 30 logic cells and 2 tie
cells a group, for example four SDFHx1 flops and two ICGx1 clock gates.

The names are fixed, so the check can tell the groups apart:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Name
     - Object
   * - ``spare_g<col>_<row>``
     - Group at grid column and row (``spare_g0_1``)
   * - ``spare_g<col>_<row>_<kind>_<k>``
     - Spare cell, k from 0 to count times repeat minus 1 (``spare_g0_1_nand2_3``)
   * - ``spare_g<col>_<row>_tie_<t>``
     - Tie cell, t from 0 to repeat minus 1
   * - ``spare_g<col>_<row>_low_<t>``
     - Net driven by that tie cell's ``L`` pin

Every input pin of a spare (the flops' ``CLK``, ``D``, ``SE`` and ``SI``
included) must be on a net that a tie cell of its own group drives, and every
output must be unconnected or alone on its net. A group that is incomplete in
the DEF counts for no cell's reach. The insertion stage writes a record a level
(``build/flow/results/asap7/LEVEL/base/spares.json``) with the origin and
orientation of every spare in database units, as in the DEF's ``COMPONENTS``.
A spare that is no longer FIXED at that origin and orientation, a spare of the
record that is missing from the DEF and a ``spare_*`` instance that the record
does not list all fail the check.

The spare flops are not clocked and stay off the scan chains, so the scan check
(``make check-scan``) leaves out registers named ``spare_*``. Every other
register must still be on a chain. On the bank's final netlist with one
functional flop taken off its chain (the next flop's ``SI`` moved to its
``SI`` net, its own ``SI`` tied low) the scan check failed with
``1 scan registers on no chain, such as
g_feature[0].u_feature.merge_data[103]$_SDFFE_PP0P_``,
and it passed on the same netlist with two tied-off spare flops added.

After a metal-only change the scan check takes the same record, through the
same ``METAL_RECORD``, and checks the ``6_final.v`` in the record's folder as
the top's netlist. The spares that the record uses are no longer left out, so
a used spare flop must be found on a chain. A chain may be longer than the
stitching reported by the used spare flops found on it. The release's longest
chain still bounds every chain of a functional patch, which may append its
flops as one segment, but not of a metal change, which splices each flop
behind its neighbour. Release 2.1's two flops lengthened the chain of
``scan_in[21]`` from 1,955 to 1,957 registers. Unused spare flops are still
left out by name, but one spliced into a chain without a record entry makes
that chain longer than reported. Where a metal change was written and no
record is given, the check fails, so the used flops are never exempted by
mistake. On the copies of the released top described under "After a
metal-only change" below (tried while the bound still held for metal
changes):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Netlist and record
     - Result
   * - Spare flop put on ``scan_in[24]`` ahead of
       ``u_host.u_irq_sync.stage2$_DFF_P_``, in the record
     - Passed, every chain shifted, ``scan_in[24]`` with 93 registers
   * - Spare flop put on ``scan_in[21]`` ahead of
       ``u_insert_queue.queue_pop$_DFF_P_``, in the record
     - ``scan_in[21] has 1956 registers, more than the release's longest chain
       of 1955`` (before the bound was limited to patches)
   * - Released netlist, record lists the flop
     - ``spare flop spare_g3_1_flop_0 is used by the metal change but is on
       no chain``
   * - Flop on ``scan_in[21]``, left out of the record
     - ``scan_in[21] reaches scan_out[21] after 1956 registers of its own, the
       flow reported scan_out[21] after 1955``, and the shift of that chain
       failed with 45 of 97 bits wrong

``make checks`` runs it on the final DEFs. In CI, ``make check-floorplan``
writes the placed DEFs from the placement databases and runs it on them, and
fails if either the floorplan check or the spare check failed.

Until the layouts with spares exist, the check was tried on copies of the
clean build's DEFs with synthetic groups added in free row space (3 by 3
groups in each partition, 11 by 8 at the top) and a matching record. It passed
with a worst reach of 45.9 um (bank), 38.2 um (encoder) and 49.1 um (top) in
under 3 seconds for all three levels, the same figures as a brute-force
computation. It failed on each of these faults, the first four on the bank's
placed copy and the last on the top's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Line printed
   * - One group removed
     - ``32 cells of spare_g1_1 in the record are missing from the layout``
   * - A spare output on a functional net
     - ``spare_g1_1_nand2_0 Y drives _00001_ (_14651_ A, ...)``
   * - A spare moved two sites east
     - ``spare_g2_2_flop_1 is FIXED SDFHx1_ASAP7_75t_R at (115074 109080) FS,
       inserted FIXED SDFHx1_ASAP7_75t_R at (114966 109080) FS``
   * - A spare input taken off its tie net
     - ``spare_g0_0_inv_0 A is on no net, not on a tie net of spare_g0_0``
   * - Groups too far apart (10 by 7 at the top)
     - ``_37339_ is 51.4 um from the nearest complete group, more than 50 um``

A missing record, DEF or ``flow/spares.json`` fails it too, and so does a DEF
whose ``NETS`` or ``COMPONENTS`` section holds fewer entries than it declares.

After a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of the top rewires some spares and writes a record,
``metal.json``, beside the metal stage's results. It lists the spares used
(instance, master, the pins the change connects and the place in um), the nets
rewired and rerouted, and the counts. The check reads it when ``METAL_RECORD``
names it::

   make check-spares METAL_RECORD=build/flow/results/asap7/porgy_vfe/metal/metal.json

The top is then checked on the ``6_final.def`` in the record's folder. Every
spare of the record must be in the layout with the master given. Each pin that
the record lists must be connected: an input to a net other than its group's
tie net, an output to a net with at least one load. Each of those nets must be
among ``nets_rewired``. The other inputs of a used spare must still be on the
tie net, and its other outputs open. The place given in the record must fall
inside the cell. The counts must agree with the lists, and the added, removed,
moved and resized cells must all be 0. Every spare that the record does not use
is checked as before, so a connected spare missing from the record fails with
``... and the metal record does not list it``.

A group with a used cell is no longer complete. The 50 um reach is a target of
the layout as released, so the check still judges it with every group of the
layout counted, used or not, and a reach above the limit fails. It then
prints, as a figure for the next change, the complete groups that the change
left and the worst reach to them. Release 2.1 used 6 of the top's 60 groups,
all around the register file, and left 54 complete groups with a worst reach
of 97.3 um (development run ``metal-1``). That top's own reach was 49.8 um,
so using any cell of 22 of its 60 groups alone took the figure above 50 um
(``spare_g2_4`` and ``spare_g2_6`` both gave 59.5 um).

The metal mode was tried on copies of the released top's DEF, edited in the
build folder. In the good copy the NAND2 of ``spare_g3_1`` takes two nets of a
nearby gate and drives the input of a nearby buffer and the D input of the
group's first flop, and that flop is put on the clock, scan enable and scan
chain of ``u_insert_queue.queue_pop$_DFF_P_`` just ahead of it. That copy
passed with 59 complete groups and 49.8 um. These faults failed it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Line printed
   * - Record lists only ``A`` and ``Y`` of the NAND2, layout has ``B`` on a
       net
     - ``spare_g3_1_nand2_0 B is on _13344_, not on a tie net of spare_g3_1``
   * - Record lists ``B``, layout leaves it on the tie
     - ``spare_g3_1_nand2_0 B is used by the metal change but is on
       spare_g3_1_low_0, a tie net``
   * - Wired flop left out of the record
     - ``spare_g3_1_flop_0 CLK is on clknet_leaf_15__09005_, not on a tie net
       of spare_g3_1 and the metal record does not list it`` (and four more)
   * - Wrong master in the record
     - ``the metal record uses spare_g3_1_nand2_0 as a NOR2x1_ASAP7_75t_R, the
       layout holds a NAND2x1_ASAP7_75t_R``
   * - Counts that disagree
     - ``the metal record counts 9 nets_rerouted, its list holds 4`` and
       ``the metal record gives cells_moved 1, a metal-only change needs 0``
   * - The same change made in ``spare_g1_5``
     - ``MISS porgy_vfe: load_slew11304 is 55.3 um from the nearest complete
       group, more than 50 um``, while the reach after a change was still
       judged. It is now printed as the figure that the change leaves.

Without a record the check prints exactly what it printed before.

``make metal-picture METAL_RECORD=...`` draws the change for review
(``doc/images/porgy_vfe_metal.png``). The released top is drawn by the viewer
as for the flow's routed pictures and dimmed. The used spares are ringed in red
and labelled with their role, and the routed wires of every net in
``nets_rerouted`` are drawn in white from the metal stage's DEF. A used spare
that is not in that DEF, or a rerouted net without routed wires, stops it
without a picture. It was tried with the record of the passing copy above, and
stopped as it should once ``metal_eco_y``, a net of that copy with no wires, was
added to ``nets_rerouted``.

The frozen table's reason in a sign-off configuration and the title of the
patch picture are taken from the ECO's own record, not written into the
scripts. Both read the patch stage's ``patch.json`` and a metal record, and use
its ``change`` line where the record has one. For a metal record the reason
gives the spares, nets rewired and nets rerouted, and the script stops if any
cell is added, removed, moved or resized. The patch picture tells new registers
and latches from new gates by their master.

Running on other inputs
-----------------------

Every script takes ``--help``. The spare check accepts ``--def LEVEL=PATH``,
``--record LEVEL=PATH``, ``--metal-record LEVEL=PATH``, ``--levels`` and
``--stage 3_place``. The timing
checks accept ``--netlist LEVEL=PATH`` and ``--spef LEVEL=PATH``, whose file
replaces sign-off's extraction of the level at both corners (``none`` for no
parasitics). They can then be run on
the synthesized or placed netlists while the routed ones do not exist yet, for
example::

   python3 scripts/check_roundtrip.py \
       --netlist porgy_vfe=build/synth/porgy_vfe/synth.v \
       --netlist vfe_bank=build/synth/vfe_bank/synth.v \
       --netlist vfe_encoder=build/synth/vfe_encoder/synth.v \
       --spef porgy_vfe=none --spef vfe_bank=none --spef vfe_encoder=none

On the synthesized netlists this finds six stages for every bank (issue
register, crossbar slice, bank input, accumulator macro, bank output, crossbar
slice, encoder input) and fails, because the netlists have no clock tree and
no parasitics. The session logs are kept in ``build/checks/``.

Hand-off
--------

Chip integration receives Porgy-VFE as a hardened block. ``make handoff`` writes
its views after ``make signoff`` (which calls it last), one folder a level
under ``build/handoff``, from the final (ECO) layouts and the sign-off runs. It
rebuilds no layout and stops if a database or a sign-off report is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's contains the partitions' own GDS, which is
       checked cell by cell against the partitions' files.
   * - ``LEVEL.lef``
     - Abstract of the level. The top's supply pins are its M9 straps and the
       strap ends at the west and east edges.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF, each written in a session with only that
       corner's libraries. The top's view is timed with the partitions' views
       of the same corner.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Timing netlist, and the power-aware netlist for LVS. Fill, decap and tap
       cells are left out of both.
   * - ``LEVEL.spef``
     - Sign-off's extraction. ASAP7 has one set of RC rules, so the same file
       serves the slow and the fast corner.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Standalone constraints of the func and shift modes at each corner.

``MANIFEST`` lists every file with its size and SHA-256, under the commit it
was built from and whether the tree was clean.

The committed constraints set the port delays from the mean clock arrival of
the routed tree, through the sign-off command's helper. The hand-off SDC is
written after that helper has run, so it holds plain ``set_input_delay`` and
``set_output_delay`` values with a ``-reference_pin`` and no ``source``.
The register nearest the mean differs between corners, so each corner has its
own file.

``make check-handoff`` reads each level into plain OpenSTA with nothing but
the kit's cell Liberty of the corner, the SRAM Liberty (and at the top the
partitions' hand-off views), the hand-off netlist, SPEF and SDC. As in
sign-off, the top is timed with its own SPEF alone, and the clock gate's
``when`` condition is taken out of the sequential libraries, since OpenSTA
otherwise passes no clock through a gate whose enable is held. The worst setup
slack at SS and hold slack at FF of both modes must equal the sign-off figures
within 1 ps. The table of slacks goes to ``build/handoff_work/check/slacks.txt``.
With the bank's func SDC at SS changed by hand (an input delay of 520 ps
instead of 500 ps) the check failed, 14.5 ps off sign-off.

The same target checks the top's supply pins. Every ``VDD`` and ``VSS`` shape
in the top's LEF must lie inside a special wire of its own net on the same
layer in the top's final DEF, and every strap on the net's highest layer (M9,
where the bumps land) must be a pin shape. The abstract written before the M9
pins were added failed it, with all 54 M9 straps of each rail missing, and so
did a copy of the new LEF with one ``VDD`` shape moved 2 um east, off its
strap, and a copy with one ``VDD`` M9 shape given to ``VSS``. It can be run on
its own::

    python3 scripts/check_handoff.py supply --lef build/handoff/porgy_vfe/porgy_vfe.lef

Loosened testbench checks
-------------------------

Two checks of the testbench were loosened when it was made to hold at every
``core_clk`` period from 0.8 to 1.0 ns. Both follow from the crossing window
(Register bus in :doc:`interface`).

* The handshake length of a register or weight access was judged at one edge
  unless a change came within 50 ps of an edge, and then the access was left
  out. The window is now 80 ps before a ``core_clk`` edge and 125 ps before
  an ``hclk`` edge, so an access with a change 50 to 80 or 50 to 125 ps
  before an edge may now end at either of two edges. Accesses inside the
  window are no longer left out but judged against both edges, and with the
  window 14 ps after an edge, a change 14 to 50 ps after one is judged at a
  single edge again.
* The ``irq`` latency after a write whose acknowledge can be either of two
  core edges is bounded from the later edge. Before, such a write failed the
  run, because its acknowledge edge could not be told.
