Results
=======

Porgy-VFE is built as the top ``porgy_vfe`` with four instances of the bank
partition ``vfe_bank`` (``u_bank0`` to ``u_bank3``) and one encoder partition
``vfe_encoder``, in ASAP7 at 1.0 GHz on ``core_clk`` and 400 MHz on ``hclk``.
It holds 28 SRAMs, which are the kit's abstract macros with a typical-only
Liberty view, so every figure that rests on them is an estimate. The figures
below are those that chip integration needs beyond the sign-off verdicts of
each level. Every one of them comes from the release run ``clean-9`` of
release 2.1, on the metal change's layout of the top and release 2.0's layouts
of the partitions, unless it names another run, and each table names the
check or report that gave it. The earlier release run ``clean-8`` gave final
layouts and netlists equal to clean-9's byte for byte, and the same check
lines (``runs/clean-9.rst``). Release 2.2's run ``clean-10`` rebuilt the same
layouts byte for byte and printed the same figures, with two bench figures
moved by its new bench (``runs/clean-10.rst``). What the metal change moved against release
2.0 is at the end.

Timing across the levels
------------------------

``check-flat-timing`` links the routed netlists of the top, one bank and the
encoder flat, reads each level's extracted parasitics at every instance, and
times the top's constraints of each mode with propagated clocks. SS is the
slow corner's Liberty and FF the fast one's.

=====  ======  ==============  ==========  =============  ==========
Mode   Corner  Setup WNS       Setup TNS   Hold WNS       Hold TNS
=====  ======  ==============  ==========  =============  ==========
func   SS      +24.4 ps        0           +31.0 ps       0
func   FF      +256.4 ps       0           +9.0 ps        0
shift  SS      +174.9 ps       0           +31.0 ps       0
shift  FF      +610.8 ps       0           +9.0 ps        0
=====  ======  ==============  ==========  =============  ==========

No endpoint fails in any of the four sessions (``CHECK flat-timing PASS``,
run ``clean-9``). The worst setup slack is at SS in the func mode, and the
worst hold slack is at FF, where both modes give +9.0 ps. The shift mode runs
``core_clk`` at 10 ns, so its worst setup path is the 1 ns maximum delay from
the bridge's held address on ``hclk`` through the read multiplexer into the
read holding register's bit 2 (``u_host.u_regs.hold_rdata[2]``), whose
multiplexer the metal change extended with INT_ENABLE[2]. The same path has
+174.9 ps in the func mode. In release 2.0 the worst shift path was the same
kind of path into another bit, at +252.1 ps (run ``clean-7``).

Static IR drop
--------------

The drop of each rail comes from the sign-off command's static IR run of each
level, at the power of that level's own workload run. The specification shares
3% per rail as 2% for the top and 1% inside each partition. ``check-ir`` adds
the top's drop to the worse partition's, which is an upper bound, since the
top's worst point need not be the one that feeds the partition's worst cell.

==============================  ===================  ===================  =========
Level, run clean-9              VDD                  VSS                  Limit
==============================  ===================  ===================  =========
``porgy_vfe`` (top)             0.57% (4.00 mV)      0.47% (3.32 mV)      2%
``vfe_bank``                    0.44% (3.06 mV)      0.46% (3.22 mV)      1%
``vfe_encoder``                 0.18% (1.27 mV)      0.18% (1.25 mV)      1%
Top and worse partition         1.01% (bank)         0.93% (bank)         3%
==============================  ===================  ===================  =========

The percentages are those that ``check-ir`` prints (``CHECK ir PASS``, run
``clean-9``, the same as in ``clean-7``), and the drops in mV are from each
level's sign-off report of ``clean-7``. The
drops are of the 0.7 V supply. The top's VSS drop is 0.475% in sign-off's
report, which the check prints as 0.47% and the picture's title rounds to
0.48%. The top's worst VDD node is the supply pin of the bank ``u_bank2``. Its
worst VSS node is a buffer of a gated clock branch
(``clkbuf_2_0_0__09008_``) in the channel between the two point-store macros,
where release 1.1 had it at the pin of ``u_bank3``.

.. figure:: images/porgy_vfe_ir.png
   :width: 100%

   Static drop of the top on VDD (below 0.7 V) and VSS (above ground), on
   the metal change's layout of release 2.1, from the sign-off run of
   ``porgy_vfe_metal`` in release run ``clean-10``. Each 1 um bin shows its
   worst node, and the cross marks the
   worst node of the rail. Blank bins have no node, such as the SRAMs and the
   gaps between rails. The top's analysis sees each partition as one node, so
   each shows as a single point in its outline, and the drop inside a partition
   is in that partition's own row above.

The picture is drawn by ``scripts/ir_picture.py`` (``make ir-picture``) from
the voltage of every supply node that the sign-off command's IR run writes
(``build/signoff/porgy_vfe/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``), with
the outlines of the partitions and SRAMs from the top's final DEF. This one
was drawn with ``--ir build/signoff/porgy_vfe_metal/ir``, so it shows the
metal change's run. Its top drops (4.00 mV and 3.33 mV in that run's report)
are those of the released top's run to within 0.01 mV.

Mean-read round trip
--------------------

``check-roundtrip`` follows each bank's mean read through the register stages
of the routed netlists, from the issue register at the hub through the bank's
accumulator macro to the first encoder register, and times every hop in the
func mode at SS and FF, each with sign-off's extraction of every level at that
corner. The specification allows at most 8 cycles, the same for every bank.

=========  ======  ======  ===================  ===================
Bank       Stages  Cycles  Worst hop slack, SS  Worst hop slack, FF
=========  ======  ======  ===================  ===================
u_bank0    6       6       +342.2 ps            +673.1 ps
u_bank1    6       6       +339.5 ps            +673.1 ps
u_bank2    6       6       +390.3 ps            +673.1 ps
u_bank3    6       6       +364.8 ps            +673.1 ps
=========  ======  ======  ===================  ===================

For every bank the six hops run from the issue register through the crossbar
slice, the bank's input register, the accumulator macro, the bank's output
register and the crossbar slice again to the encoder's input register
(``CHECK roundtrip PASS``, run ``clean-9``). At SS the worst hop of each bank
is the last one, from the crossbar slice to the encoder's mean registers. At
FF it is the read from the accumulator macro into the bank's output register.

Standard-cell power
-------------------

``check-idle-power`` runs the bench's sustained workload on the RTL and
carries its activity onto the final netlists of all levels, read flat with
their extracted parasitics. OpenSTA then reports the power of the full-load
and idle windows that the bench marks, with the typical corner's Liberty (TT,
0.7 V, 25 C), which is the sign-off command's power corner. The
specification's limit is idle standard-cell power at most 15% of full load.

The split follows the clock nets in the netlist, from each clock port through
buffers, inverters and clock gates to the register and SRAM clock pins:

* The clock tree ahead of the gates holds every buffer and inverter that a
  clock reaches without passing a clock gate (73 cells). It feeds the 12 clock
  gates and the 474 registers that have none: the control unit, the host
  interface on both clocks with the metal change's two spare flops, four
  flops of the input stage, the reset flops and one lockup latch. The check
  lists these 632 ungated clock pins in
  ``build/checks/idle_power/ungated.txt``.
* The gated branches hold the clock gates and every buffer and inverter after
  them, up to the clock pins.
* Registers are the flops and lockup latches, including the internal power of
  their clock pins.
* Other logic is every other standard cell.

The first four rows are internal and switching power. Leakage of all standard
cells is its own row.

=================================  ===========  =======  ===========  =======
Standard cells, run clean-9        Full load    Share    Idle         Share
=================================  ===========  =======  ===========  =======
Clock tree ahead of the gates      0.572 mW     1.2%     0.572 mW     43.9%
Gated clock branches               11.064 mW    24.1%    0.005 mW     0.3%
Registers                          23.916 mW    52.1%    0.529 mW     40.7%
Other logic                        10.181 mW    22.2%    0.017 mW     1.3%
Leakage                            0.158 mW     0.3%     0.179 mW     13.7%
Total                              45.891 mW             1.302 mW
=================================  ===========  =======  ===========  =======

Idle is 2.8% of full load (``CHECK idle_power PASS 2.8%``), against the
specification's limit of 15%. The full-load window runs from 4,702 to
46,947 ns of the workload run and the idle window from 47,265 to 51,265 ns.
No register toggles in the idle window, where the registers' switching power
is zero. The bench keeps the register bus inputs moving there without a
transfer, and the logic behind them draws the 0.017 mW of other logic.

In idle the clock tree ahead of the gates still runs at the full rate, so it
and the clock pins of the ungated registers make up most of the idle figure.
The same script checks that this part of every tree toggles at two
transitions per clock period in the idle window, both in the activity that is
annotated and in the activity that the power is computed with
(``CHECK idle_clock_tree``). It fails if any pin of the ungated tree is slower
or has no activity. Note that OpenSTA gives a clock net its clock's activity
whatever is annotated, so a low annotation there would not lower the figure,
but the check still catches it.

The figure is an estimate, and it leaves out the following:

* SRAM power, which is reported but not counted (full load 75.856 mW,
  idle 3.609 mW, all of it leakage in idle). The SRAM views are
  typical only, so their figures are rougher than the cells'.
* A run of the routed netlist. The activity comes from the RTL, and every
  netlist register and clock pin took it from its RTL counterpart by name.
  Every clock pin found one, but 396 netlist registers did not. That is the
  number of spare flops of all levels (54 in each bank, 60 in the encoder and
  120 at the top), which are not in the RTL. All but two have their clocks
  tied low. The two that the metal change took (``spare_g6_4_flop_1`` for
  STATUS.CLAMPED and ``spare_g8_4_flop_0`` for INT_ENABLE[2]) keep their
  spare names, so their clock pins take the tree's activity but their outputs
  take none from the RTL. In the workload STATUS.CLAMPED can change at most
  twice a tile (set at the tile's end, cleared by a write) and INT_ENABLE[2]
  once a configuration, so the full-load window's three tiles hold at most 8
  such changes and the idle window none. The error is bounded by letting
  every change swing all 70 nets of the metal change (0.373 pF in sign-off's
  extraction) through the full 0.7 V and charging 5 fJ of internal energy to
  each of its 29 cells, which is more than any of them takes. That is at most
  0.33 pJ a change, 2.6 pJ over the 42.2 us window or 0.06 uW, against
  45.891 mW of full load. Idle power is not changed by it. Even if all 70
  nets switched at every ``core_clk`` edge, they would add 91 uW, and idle
  would stay at 3.0% of full load.
* Glitches. Activity is carried from the RTL registers, clock gates and
  inputs, and OpenSTA propagates it through the logic by probability, which
  knows no delays and takes the inputs of a gate as independent.
* Other corners. Leakage is much higher at SS and 100 C, and the ratio will
  move with it.
* The scan shift mode, and any workload other than the bench's one run.
* The loss in the supply grid and the power of the package.

What the functional ECO moved
-----------------------------

Releases 1.2 and 1.3 patch the routed top of 1.1 for CLAMPED_POINTS
(:doc:`eco`), and 1.3 also puts the new flops on the scan chains. Their
release runs ``clean-5`` and ``clean-6`` rebuilt the partitions and the
released top equal byte for byte to 1.1's and measured every figure again,
on the patched top. These figures moved against 1.1's (run ``top-8``, equal
in ``clean-4``), and the table gives 2.0's beside them:

==========================================  ===================  ===================  ===================  =======================
Figure (check)                              Release 1.1          Release 1.2          Release 1.3          Release 2.0
==========================================  ===================  ===================  ===================  =======================
Setup at SS, func (sign-off slack)          +25.3 ps             +5.9 ps              +25.9 ps             +24.4 ps
Hold at FF, func (sign-off slack)           +12.1 ps             +12.2 ps             +12.1 ps             +11.9 ps
Flat setup at SS, func (check-flat-timing)  +26.4 ps             -11.5 ps (fails)     +29.9 ps             +24.4 ps
Flat hold at FF, func (check-flat-timing)   +9.1 ps              +9.1 ps              +8.8 ps              +9.0 ps
Core clock skew across corners              25.5 ps              26.9 ps              26.9 ps              28.8 ps (a)
Mean-read round trip, worst hop slack       6 cycles, +300.9 ps  6 cycles, +300.0 ps  6 cycles, +301.0 ps  6 cycles, +339.6 ps (a)
Idle power, share of full load              3.0% (1.375 mW)      3.0% (1.405 mW)      3.1% (1.408 mW)      2.8% (1.297 mW)
SLVT share of the top                       7.2%                 7.2%                 7.3%                 7.5%
Cells of the top, placed                    42,973               43,168               not read             41,017
Wire length of the top                      599,635 um           609,395 um           not read             595,439 um
==========================================  ===================  ===================  ===================  =======================

Release 2.0 (run ``clean-7``) is laid out again from the folded sources with
spare cells, so its column is a new layout, not a patch. Its figures marked
(a) come from sign-off's extraction, the others' from the router's.

From 1.1 to 1.3 the static IR drop (VDD 1.07%, VSS 0.99% summed, run
``top-8``), the channels and the partitions' figures did not move. At 1.2 both
slack figures' worst setup paths ended at the new clamp flag
``u_quantizer.clamped_above[0]`` from the index adders, which sign-off timed
at +5.9 ps and the flat session, on the flow's own SPEF of the patched top, at
-11.5 ps. Run ``flat-1`` found the cause in the parasitics, and the check now
reads sign-off's extraction of every level. At 1.3 the patch's repair takes
setup with ``scan_en`` held off, that path has +31.9 ps, and the worst setup
path of the patched top is the release's own, from ``m_axis_vox_tready`` into
the drain's data registers. The flat check's hold figure at FF is 0.3 ps lower
than 1.1's because its sessions now read sign-off's extraction of every level
(``runs/flat-1.rst``).

What the metal change moved
---------------------------

Release 2.1 rewires 29 spare cells of the top on its metal layers and keeps
every cell where release 2.0 had it (:doc:`eco`). Run ``clean-9`` measured
both layouts in one run; ``clean-7`` gave release 2.0's figures equal:

=============================================  ====================  ====================
Figure (check)                                 Release 2.0           Release 2.1
=============================================  ====================  ====================
Setup at SS, func (sign-off slack)             +24.382 ps            +24.383 ps
Hold at FF, func (sign-off slack)              +11.9 ps              +11.9 ps
Flat setup at SS, func (check-flat-timing)     +24.4 ps              +24.4 ps
Flat setup at SS, shift (check-flat-timing)    +252.1 ps             +174.9 ps
Flat hold at FF (check-flat-timing)            +9.0 ps               +9.0 ps
Core clock skew across corners                 28.8 ps               28.8 ps
Mean-read round trip, worst hop slack          6 cycles, +339.6 ps   6 cycles, +339.5 ps
Idle power, share of full load                 2.8% (1.297 mW)       2.8% (1.302 mW)
SLVT share of the top                          7.5%                  7.5%
Cells of the top, placed (sign-off)            41,017                41,017
Wire length of the top (sign-off)              595,439 um            597,075 um
Longest scan chain (check-scan)                1,955                 1,957
Complete spare groups of the top, worst reach  60, 49.8 um           54, 97.3 um
=============================================  ====================  ====================

The release 2.0 column is clean-9's sign-off run of the released top and
clean-7's own checks, which judged that layout, and the release 2.1 column
is clean-9's sign-off run and own checks of the metal change. The change's
nets add 1,636 um of wire. The shift-mode path is the read multiplexer's,
described above. The reach after the change is a figure, not a bar: the
spare check judges the reach as released (:doc:`checks`).

