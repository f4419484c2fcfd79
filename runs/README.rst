Runs
====

Runs of every level, from their synthesized netlists. Placement rows give
timing at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and
the locked uncertainty, with ideal clocks and placement wire estimates, and
overflow as the global router's count of overflowing edges after placement.
Routed rows give sign-off's setup slack at SS and hold slack at FF, with
extracted parasitics and the built tree, where the run was signed off, and
otherwise the flow's own after extraction. Their overflow is counted at the
end of global routing against the full capacity of each edge, and DRC is the
router's count of markers after detailed routing.

=============  ===========  ================  =========  ============  =========  ========  ====  ==============
Run            Level        Stage reached     WNS, ps    TNS, ps       Hold, ps   Overflow  DRC   Area, um2
=============  ===========  ================  =========  ============  =========  ========  ====  ==============
bank-1         vfe_bank     detailed place    +33.6      0             +15.1      0         n/a   9,743
encoder-1      vfe_encoder  detailed place    +60.1      0             +15.9      0         n/a   5,369
encoder-2      vfe_encoder  detailed place    +41.1      0             +14.7      6         n/a   5,347
top-1          porgy_vfe    detailed place    -977.3     -1,921,053    +19.0      n/a       n/a   n/a
top-2          porgy_vfe    detailed place    -1,615.6   -1,516,551    +24.2      220,649   n/a   90,643
top-3          porgy_vfe    detailed place    -408.9     -73,110       +37.5      6,365     n/a   90,580
top-4          porgy_vfe    GDS, ECO          +45.3      0             +7.5       0         0     93,864
top-5          porgy_vfe    GDS, sign-off     +22.9      0             +8.5       0         0     93,702
bank-2         vfe_bank     GDS, sign-off     +36.3      0             +9.5       0         0     9,908
bank-3         vfe_bank     GDS, sign-off     +42.7      0             +9.5       0         0     9,908
encoder-3      vfe_encoder  detailed route    n/a        n/a           n/a        0         3     6,361
encoder-4      vfe_encoder  GDS               +17.3      0             +10.4      0         0     6,333
encoder-5      vfe_encoder  GDS, sign-off     +33.1      0             +8.8       0         0     6,332
clean-1        all levels   make signoff      +22.9      0             +8.5       0         0     93,702
top-6          porgy_vfe    global place      +70.9      0             -2.1       16,260    n/a   n/a
top-7          porgy_vfe    GDS, sign-off     +59.5      0             +6.9       8         0     93,668
clean-2        all levels   make signoff      +59.5      0             +6.9       8         0     93,668
top-8          porgy_vfe    GDS, sign-off     +25.3      0             +12.1      21        0     93,246
clean-3        all levels   make signoff      +25.3      0             +12.1      21        0     93,246
top-9          porgy_vfe    final stage       n/a        n/a           n/a        n/a       n/a   n/a
clean-4        all levels   make signoff      +25.3      0             +12.1      21        0     93,246
eco-1          porgy_vfe    functional patch  -68.4      n/a           n/a        n/a       0     n/a
eco-2          porgy_vfe    functional patch  +5.9       0             +12.2      n/a       0     n/a
clean-5        all levels   make signoff      +5.9       0             +12.2      n/a       0     n/a
equivalence-1  porgy_vfe    equivalence       n/a        n/a           n/a        n/a       n/a   n/a
flat-1         all levels   flat timing       +5.9       0             +8.8       n/a       n/a   n/a
eco-3          porgy_vfe    functional patch  +25.9      0             +12.1      n/a       0     n/a
clean-6        all levels   make signoff      +25.9      0             +12.1      n/a       0     n/a
spares-1       all levels   GDS, sign-off     +24.4      0             +11.9      14 (a)    0     93,115 (a)
clean-7        all levels   make signoff      +24.4      0             +11.9      14        0     93,115
metal-1        porgy_vfe    metal change      +24.4      0             +11.9      n/a       0     93,115
clean-8        all levels   make signoff      +24.4      0             +11.9      14        0     93,115
clean-9        all levels   make signoff      +24.4      0             +11.9      14        0     93,115
grade-1        all levels   flat timing       -142.6     -100,115      +9.0       n/a       n/a   n/a
clean-10       all levels   make signoff      +24.4      0             +11.9      14        0     93,115
top-10         porgy_vfe    GDS, ECO          +32.5      0             +9.4       80        0     93,248
clean-12       all levels   make signoff      +32.5      0             +9.4       80        0     93,248
=============  ===========  ================  =========  ============  =========  ========  ====  ==============

Area is cells, taps and macros (blocks included at the top), after detailed
placement or detailed routing. The top runs up to top-3 rest on abstracts of
the placed partitions and top-4 on their routed views, so the top's figures
are estimates, and so are all figures that rest on the SRAMs' single Liberty
view. top-4 was judged by sign-off for slack and electrical rules only, and
top-5, with the new power grid, by the whole sign-off. top-9 ran the top's
final stage alone, with its netlist and parasitics unchanged, and was judged
by sign-off's IR and layout-versus-netlist checks only.
Records
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it decided
   * - ``synthesis.rst``
     - First synthesis of every level, and the encoder at eight channels a
       cycle, which comes nearest its estimate.
   * - ``encoder-2.rst``
     - The encoder's outline is sized from the cells' and macros' LEF areas,
       since the synthesis area counted the weight macros twice (encoder-1).
   * - ``top-2.rst``
     - Each crossbar slice is held under its bank after top-1's long paths,
       and the 20 um spine overflows on every horizontal layer.
   * - ``top-3.rst``
     - The spine goes to 40 um, with the die grown to keep 1.5 to 1.
   * - ``bank-2.rst``
     - The bank's SRAM clock pins stay sinks of the register tree, with leaf
       buffers of their own from the tree builder, rather than hung on a
       leaf net or given a copied buffer.
   * - ``encoder-3.rst``
     - The two weight macros stand 2 um apart, because abutted they left
       three router markers at their seam (encoder-4).
   * - ``bank-3.rst``
     - The ECO step reads the extracted SPEF at each corner, and the bank
       is signed off.
   * - ``encoder-5.rst``
     - The encoder is signed off after the weight selection was rewritten.
   * - ``top-4.rst``
     - The top's units are held in place after the RTL fixes, and the top
       reaches GDS.
   * - ``top-5.rst``
     - The top's power grid is rebuilt under the package's bumps, and the
       top passes the whole sign-off.
   * - ``clean-1.rst``
     - Every level rebuilds from a clean checkout equal to the development
       build, with the own checks.
   * - ``top-6.rst``
     - The point store faces west with the front end beside it (top-6
       stopped, top-7 kept), and the scan chains get lockup latches where
       they change clock branch.
   * - ``clean-2.rst``
     - The clean checkout rebuilds top-7 and the signed-off partitions.
   * - ``top-8.rst``
     - The input stage keeps the points taken while RUN falls, a fix after
       the RTL freeze, and the top is built again.
   * - ``clean-3.rst``
     - Release run of 1.0, with the hand-off and the release bars. It was
       not signed off, because the top's mutant check stood at 25 of 30.
   * - ``top-9.rst``
     - The top's M9 straps become supply pins of its DEF and LEF, with the
       final stage run again alone.
   * - ``clean-4.rst``
     - Release run of 1.1, signed off at every level.
   * - ``eco-1.rst``
     - The patch stage for CLAMPED_POINTS is built, and its first patch
       misses setup by 68 ps on the new counter.
   * - ``eco-2.rst``
     - The clamp flags become the released index selects, and the patch of
       the released top meets timing.
   * - ``clean-5.rst``
     - Release run of 1.2, with the flat timing check and the equivalence
       proof against the RTL failing.
   * - ``equivalence-1.rst``
     - The RTL's x is taken as don't care, so the proof of the ECO's
       synthesis against its RTL ends, and the ECO's lower cell count is
       traced to the address decode.
   * - ``flat-1.rst``
     - The flat timing check reads sign-off's extraction and the clock
       gates' libraries as sign-off does, on the build of clean-5.
   * - ``eco-3.rst``
     - The patch's new flops are spliced into the scan chains, and setup is
       repaired with ``scan_en`` held off.
   * - ``clean-6.rst``
     - Release run of 1.3, signed off at every level and for the ECO's
       configuration.
   * - ``extraction-1.rst``
     - The round-trip and skew checks read sign-off's extraction at each
       corner, with figures before and after on the build of clean-6.
   * - ``spares-1.rst``
     - Every level laid out again from the folded sources with spare cell
       groups, the unit cut to eleven cells to keep the top near 1.6%, and
       ``core_rst_n`` given a port buffer of its own.
   * - ``clean-7.rst``
     - Release run of 2.0, signed off at every level with the spare cells,
       every own check and both equivalence proofs passing.
   * - ``metal-1.rst``
     - The metal stage of release 2.1: the plan grouped beside the count
       bits' nets and the register file to meet setup without repair, the
       router's layer range, kept wires and a scan splice at a scan-only pin.
   * - ``clean-8.rst``
     - Release run of 2.1: the partitions and the released top signed off,
       release 2.0's layouts rebuilt byte for byte, and the metal change
       passing every check but its record, with both proofs and every own
       check passing.
   * - ``clean-9.rst``
     - Release run of 2.1 at 97d99f5: every level and the metal change
       signed off with their release bars, the change's record item
       included, and every layout byte for byte clean-8's.
   * - ``clean-10.rst``
     - Release run of 2.2 at 779ed72: every level and the metal change
       signed off with the bench that holds at any core period, with their
       release bars, 84 of 84 bench runs at seven periods, and every layout
       byte for byte clean-9's.
   * - ``top-10.rst``
     - The top laid out from the folded sources: flat timing missed by
       3.8 ps at the drain's data registers, so the timing ECO stage repairs
       the top's setup to 20 ps.
   * - ``clean-12.rst``
     - Release run of 2.3 at 000261f: every level signed off with its
       release bar, the new top with both proofs and every own check
       passing, and all three layouts byte for byte those of top-10's
       working build.
   * - ``grade-1.rst``
     - Release 2.1's layouts timed flat at the 1.2 GHz grade's 0.833 ns:
       2,145 functional endpoints fail at SS by up to 142.6 ps, in 13
       classes of path, and every other check of setup and hold passes.

The metal-1, clean-8, clean-9 and clean-10 rows give the metal change's sign-off
figures (clean-8's, clean-9's and clean-10's runs, equal), and the area of the released
top, which the change keeps.
metal-1's overflow was not read, since only the changed nets were routed.

bank-1, encoder-1, encoder-4 and top-1 have no record of their own, and
top-7 is recorded with top-6. The clean-1 row gives the top's figures before
the point store was turned. The eco, flat-1, clean-5 and clean-6 rows give
sign-off's figures of the patched top (flat-1 the flat check's), and their
overflow and area were not read. top-7's overflow of 8 is the total of the
global router's final congestion report, which counts against the capacity
left after the layer adjustments. The same report read 75 for top-5.

The spares-1 and clean-7 rows give the top's overflow and area from clean-7's
reports, read as for top-8. The overflow is the total of the top's final
congestion report in global routing (14, against 0 in the bank and 2 in the
encoder), and the area is sign-off's cell area and macro area of the top
added up (5,894.9 and 87,220.6 um2). Like top-8's 93,246, this leaves out the
taps (354.9 um2 in the top's final cell report). (a) The build of spares-1 no
longer exists, and its final DEF and netlists of every level were byte for
byte those of clean-7, so its figures are clean-7's.

The top-10 and clean-12 rows give the top's sign-off figures after the ECO
stage (top-10's own sign-off runs judged slack, size, placement, routing and
power only, and the first layout's +5.3 ps and +8.8 ps are in its record).
The overflow is the total of the top's final congestion report in global
routing, and the area is sign-off's cell area and macro area of the top added
up (6,027.4 and 87,220.6 um2), read as for clean-7.

The grade-1 row is the flat timing of clean-9's final layouts of every level
against the grade's top constraints, functional setup at SS and hold at FF,
with sign-off's extraction. It is not a layout of the grade.
