Releases
========

Each release is named by its commit. The tag names (``v1.0`` and so on) were
given to those commits in the working repository and are not part of what a
clone carries, so nothing in the build reads them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Release
     - Commit
     - Run
     - Content
   * - 2.3
     - 000261f
     - ``clean-12``
     - STATUS.CLAMPED and INT_ENABLE[2] folded into the sources, and
       FLUSH_HOLD ends after its first cycle, so that a FLUSH written as a
       flush ends starts a new flush instead of stopping the engine
       (design review row F-1, the flush race of the ``small`` run). The top is laid out
       again and its timing ECO stage repairs setup to 20 ps. The
       partitions are unchanged.
   * - 2.2
     - 779ed72
     - ``clean-10``
     - Release 2.1's design and layouts, byte for byte, signed off again
       with a testbench that holds at every ``core_clk`` period from 0.8 to
       1.0 ns, checked at seven periods in CI. The 1.2 GHz grade's locked
       limits, the timing of release 2.1's layouts at its 0.833 ns
       (``grade-1``), its plan and the review of the plan. The grade is
       planned, not built.
   * - 2.1
     - 97d99f5
     - ``clean-9``
     - STATUS.CLAMPED and INT_ENABLE[2], a clamped-tile interrupt, as the
       first metal-only change of the released top: 29 spare cells rewired,
       no cell added, removed, moved or resized. The RTL, model and bench
       changes are patches in ``eco/``, and release 2.0's sources, flow and
       top are unchanged. An earlier release run of 7b65a41 (``clean-8``)
       gave the same layouts but failed the change's record item, since
       its figures had not been recorded before that commit.
   * - 2.0
     - 03be04e
     - ``clean-7``
     - CLAMPED_POINTS folded into the released sources, spare cell groups at
       every level (9, 6 and 60 groups, every cell within 50 um of one), and
       the round-trip and skew checks on sign-off's extraction. Every level
       is laid out again and signed off, and the top is proved equal to its
       synthesis and its RTL with the spare cells in.
   * - 1.3
     - 1416741
     - ``clean-6``
     - Release 1.2's function, rebuilt from the checkout alone. The released
       sources are release 1.1's again, and the CLAMPED_POINTS change is
       carried as patches with a sign-off configuration of its own. The ECO's
       flops are on the scan chains, and the patched top is proved equal to
       its RTL.
   * - 1.2
     - 86ab55e (tag ``v1.2``)
     - ``clean-5``
     - CLAMPED_POINTS (0x018) as a functional ECO of release 1.1's routed
       top. Every level gave SIGNOFF PASS, but the flat timing check and
       the equivalence proof against the RTL failed, the new flops were not
       on the scan chains, and the build took the released RTL from a git
       tag, so a clone without tags could not rebuild it.
   * - 1.1
     - 0c3f6f6 (tag ``v1.1``)
     - ``clean-4``
     - The first signed-off hand-off. It adds the drain and bus timing to
       the specification and its checks to the testbench, and the M9 supply
       pins to the top's abstract. Its layouts and timing are those of 1.0.
   * - 1.0
     - 339f188 (tag ``v1.0``)
     - ``clean-3``
     - Not signed off, because the top's mutant check stood at 25 of 30.

RTL freeze
----------

The RTL freeze is declared again at the content of ``rtl/`` at commit
2000b64. CLAMPED_POINTS was released as an ECO on top of release 1.1's
sources, and 2.0 folds it into those sources and lays out a new base, so
the freeze starts from there. A later change to ``rtl/`` needs a reason from
a run record, a review or a failing test. Release 2.3's two changes have
theirs: release 2.1's reviewed and released change, and the failing flush
race of the ``small`` run.

Release 1.1
-----------

Release 1.1 is the design that the released sources built up to release
1.3: ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and ``design.json`` held
its content until commit 2000b64, and ``signoff/porgy_vfe.toml`` judged its
top. Since release 1.0 the specification fixes the edge of every voxel
beat of a timed tile, counted from TLAST, and the length of every register
bus access in edges of both clocks (:doc:`interface`, Drain timing and
Register bus). The testbench checks both edge for edge, so the top's mutant
check caught 27 of 30 mutants over all modules (bar 26) and 17 of 20 in
control logic (bar 14). The top's DEF and LEF carry every M9 strap as a
supply pin.

Releases 1.2 and 1.3
--------------------

Both add the read-only register CLAMPED_POINTS (0x018), the count of the last
completed tile's clamped points, so that firmware can see a tile whose grid
missed part of the sweep. It was made as a functional ECO of release 1.1's
routed top (:doc:`eco`), so the partitions and the released top's cells,
places, pins and clock tree stayed as released. Release 1.2 carried the change in the
sources themselves and laid the released top out from the RTL of a git tag.
Release 1.3 kept the released sources at 1.1's content and applied the change
as two patches in ``eco/`` to a copy (``clamped_points_rtl.patch`` and
``clamped_points_bench.patch``), judged the patched top with its own sign-off
configuration (``signoff/porgy_vfe_eco.toml``), and spliced the new flops
into the scan chains. Commit 2000b64 removed the patches and that
configuration when it folded the change into the sources.

Release 1.3 also mends three checks that failed at 1.2. The flat timing
check reads sign-off's extraction of every level and the sequential
libraries without the clock gates' arc condition, as sign-off does (run
``flat-1``). The 1.2 miss of -11.5 ps came from the router's extraction,
which carries about 8% more capacitance than sign-off's. The team's
equivalence checker took the RTL's x (the drain's read past the end of its
beats) as a value that the netlist had to match, and with x as don't care it
proves the ECO's synthesis equal to the ECO's RTL in seconds (run
``equivalence-1``). The same record explains why the ECO's synthesis has
1,560 fewer cells than the release's: the widened address decode flips the
form of the hold multiplexers elsewhere, at the same area. The patch stage's
repair now takes setup with ``scan_en`` held off, so the new clamp flag path,
which missed the flat check at 1.2, has +31.9 ps at sign-off (run ``eco-3``).

The change
~~~~~~~~~~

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
rebuilt its cone from the middle of the index adders, so the flags became
the selects that the released index logic already computes (run ``eco-2``).
The count is read only at the end of the tile, long after the last carry has
settled. The patch named the bridge's registers and the register file's read
data and error registers (``u_host.u_bridge.*``, ``u_host.u_regs.hold_rdata*``
and ``u_host.u_regs.hold_error*``) as the released registers it reached.

Plan and bounds
~~~~~~~~~~~~~~~

The ECO's synthesis added 308 cells that the released netlist lacked (277
gates and 31 flops, the patch's edit list). Repair of the new nets added 46
buffers at release 1.2, and the scan splice adds a lockup latch where a chain
changes clock branch. The bound on cells added was 450, which leaves about
half the copied cells again for repair and scan. The nets rerouted were the
new and rewired nets and the released nets whose wires the incremental route
took up around them (1,271 at release 1.2), and their bound was 1,600. No
released cell could move or change size.

Figures
~~~~~~~

The patch of release 1.3, at commit fe47290 (run ``eco-3``), beside release
1.2's (run ``eco-2``). The release run ``clean-6`` recorded the same cell,
net and slack figures.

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

Release 1.1's own top has +25.3 ps of setup and +12.1 ps of hold. Release
1.2's worst path ran from the index adders into a new clamp flag
(``u_quantizer.s2_high[1]`` to ``u_quantizer.clamped_above[0]``). In eco-3
the repair took setup with ``scan_en`` held off, so the released ``scan_en``
paths no longer stopped it, and that path has +31.9 ps. The worst path is
the release's own, from ``m_axis_vox_tready`` into the drain's data
registers.

None of the 31 new flops found room in the top's own chains, since the four
``core_clk`` chains of the top already held 7,787 registers, one less than
4 x 1,947. All 31 went behind ``u_bank0`` on the chain from ``scan_in[0]``,
which grew from 777 to 808 registers: the 19 counter and flag flops of
``u_quantizer``, then the 12 ``clamped_points`` flops of ``u_host.u_regs``.
Two lockup latches were added, ``scan_lockup_eco_0`` on
``clknet_leaf_1_core_clk`` between ``u_bank0/scan_out[0]`` and
``u_quantizer.clamped_above[2]``, and ``scan_lockup_eco_1`` on
``clknet_leaf_44__08979_`` between ``u_quantizer.clamped_below[0]`` and
``u_host.u_regs.clamped_points[3]``. The longest chain stayed at 1,947
registers, so the shift time of a pattern did not change.

The map below shows the new gates and flops and the places of the removed
gates, on the whole die and on the patched region. The removed gates sat at
the register block and the bridge in the spine. The new cells lie beside the
cells on their nets: there, between the two point-store macros where the
quantizer sits, and along the east edge of ``u_bank1``.

.. image:: images/porgy_vfe_patch.png
   :width: 100%

Release 2.3
-----------

Release 2.3 repairs a hang of the flush. FLUSH_HOLD waited for CTRL.FLUSH to
fall after its single ``flush_clear`` pulse, and a CTRL write acknowledged at
that pulse's edge wins over the clear, so a FLUSH written then stayed set and
no tile started. The state now ends from its second cycle whatever the bit
reads, and IDLE takes a FLUSH that is still set as a new flush. The interface
gives the outcome of the race in Where requests meet, and the bench's
``small`` run ends with a flush race that writes the second FLUSH at every
edge from three before to twelve after the flushed TLAST. On release 2.2's
RTL that run fails at T + 3.

A metal-only repair would have needed a third spare-cell plan on top of
release 2.1's, so the release lays the top out again instead. The three
patches of release 2.1 are applied to ``rtl/``, ``model/`` and ``tb/``, and
they and the metal plan are kept in ``eco/release-2.1/``, outside the build
and CI. The partitions' sources did not change, and they were laid out again
with their recorded figures. The new top met its own sign-off by a thin
margin, and flat timing across the levels missed by 3.8 ps at the drain's
data registers, so the top's timing ECO stage now repairs setup to 20 ps
(run ``top-10``).

Rebuilding release 2.2
----------------------

Release 2.2's top is release 2.1's metal change, built from the patches and
plan that are now in ``eco/release-2.1/``. To rebuild it, clone the
repository with ``git clone --no-tags``, check out 779ed72 and run ``make
signoff THREADS=8`` there with HOME unset, as run ``clean-10`` did. That
commit applies the patches from ``eco/`` and builds the ``metal`` variant of
the top.

Rebuilding release 2.0
----------------------

Release 2.1 keeps release 2.0's sources, flow and top as they are, so its
``make signoff`` rebuilds release 2.0's top on the way: the ECO stage's
final layout (``build/flow/results/asap7/porgy_vfe/eco``) is release 2.0's
top, and the metal change starts from it. Runs ``clean-8`` and ``clean-9``
compared its final DEF and netlist, and the partitions', with run
``clean-7``'s on the same machine, and found them byte for byte equal
(runs/clean-8, runs/clean-9). ``signoff/porgy_vfe.toml`` judges that layout as it
judged release 2.0, and the same make run signs it off beside the change.

To rebuild release 2.0 exactly as released, hand-off views included, clone
the repository with ``git clone --no-tags``, check out 03be04e and run
``make signoff THREADS=8`` with HOME unset, the clone placed so that the
sign-off command's lock check finds the locked limits, as run ``clean-7``
did. It took 134 minutes there.

Rebuilding release 1.3
----------------------

Release 1.3 is rebuilt from its own commit, not from a later checkout. Clone
the repository with ``git clone --no-tags``, check out 1416741, and run
``make signoff THREADS=8`` in the clone with HOME unset, the clone placed so
that the sign-off command's lock check finds the locked limits, as run
``clean-6`` did. At that commit the target lays out the partitions and the
top from release 1.1's sources, makes the ECO's copy with
``make eco-source``, patches the top with ``make patch-porgy_vfe`` and judges
the patched top with ``signoff/porgy_vfe_eco.toml``. It took 125 minutes in
``clean-6``. The partitions' and the released top's final DEF and netlists
should come out byte for byte the same as release 1.1's, and the hand-off
manifest should be headed ``# commit 1416741ed23e``.

The release bars are then run on the same clone, once for each of
``vfe_bank``, ``vfe_encoder``, ``porgy_vfe`` and ``porgy_vfe_eco``, with
``signoff run signoff/CONFIG.toml --release -j 4`` and an ``--out`` folder of
its own. Start the two tops' runs after the make run has finished. In
``clean-6`` they started beside the make run's own sign-off runs, and the
machine ran out of its 47 GB.
