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
   * - 1.3
     - 1416741
     - ``clean-6``
     - Release 1.2's function, rebuilt from the checkout alone. The released
       sources are release 1.1's again, and the CLAMPED_POINTS change is a
       patch in ``eco/`` with its own sign-off configuration. The ECO's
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

Release 1.1
-----------

Release 1.1 is the design that the repository's released sources build:
``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and ``design.json`` hold its
content, and ``signoff/porgy_vfe.toml`` judges its top. Since release 1.0 the
specification fixes the edge of every voxel beat of a timed tile, counted
from TLAST, and the length of every register bus access in edges of both
clocks (:doc:`interface`, Drain timing and Register bus). The testbench
checks both edge for edge, so the top's mutant check caught 27 of 30 mutants
over all modules (bar 26) and 17 of 20 in control logic (bar 14). The top's
DEF and LEF carry every M9 strap as a supply pin.

Releases 1.2 and 1.3
--------------------

Both add the read-only register CLAMPED_POINTS, the count of the last
completed tile's clamped points, so that firmware can see a tile whose grid
missed part of the sweep. It is made as a functional ECO of release 1.1's
routed top (:doc:`eco`): the partitions and the released top's cells, places,
pins and clock tree stay as released. Release 1.2 carried the change in the
sources themselves and laid the released top out from the RTL of a git tag.
Release 1.3 keeps the released sources as they are and applies the change as
patches to a copy, judges the patched top with its own sign-off configuration
(``signoff/porgy_vfe_eco.toml``), and splices the new flops into the scan
chains.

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
