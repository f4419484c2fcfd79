Results
=======

Porgy-VFE is built as the top ``porgy_vfe`` with four instances of the bank
partition ``vfe_bank`` (``u_bank0`` to ``u_bank3``) and one encoder partition
``vfe_encoder``, in ASAP7 at 1.0 GHz on ``core_clk`` and 400 MHz on ``hclk``.
It holds 28 SRAMs, which are the kit's abstract macros with a typical-only
Liberty view, so every figure that rests on them is an estimate. The figures
below are those that chip integration needs beyond the sign-off verdicts of
each level. Every one of them comes from the release run ``clean-12`` of
release 2.3, and each table names the check or report that gave it.

Release 2.3 carries STATUS.CLAMPED and INT_ENABLE[2] in the sources, so their
flops are ordinary flops of the top's host interface, synthesized, placed and
put on the scan chains with the rest. The top is laid out from these sources,
and its timing ECO stage repairs setup to 20 ps (run ``top-10``). The released
top has no metal change, and every spare cell of every level is unused. The
partitions did not change, and clean-12 rebuilt their final layouts and
netlists byte for byte as in release 2.2. The patched tops of releases 1.2
and 1.3 and the metal change of release 2.1 are described in :doc:`eco`, and
the metal change's figures are in the record of its release run ``clean-9``
(``runs/clean-9.rst``).

Timing across the levels
------------------------

``check-flat-timing`` links the routed netlists of the top, one bank and the
encoder flat, reads each level's extracted parasitics at every instance, and
times the top's constraints of each mode with propagated clocks. SS is the
slow corner's Liberty and FF the fast one's.

=====  ======  ==============  ==========  =============  ==========
Mode   Corner  Setup WNS       Setup TNS   Hold WNS       Hold TNS
=====  ======  ==============  ==========  =============  ==========
func   SS      +24.6 ps        0           +27.9 ps       0
func   FF      +230.6 ps       0           +9.0 ps        0
shift  SS      +143.4 ps       0           +27.9 ps       0
shift  FF      +596.2 ps       0           +9.0 ps        0
=====  ======  ==============  ==========  =============  ==========

No endpoint fails in any of the four sessions (``CHECK flat-timing PASS``,
run ``clean-12``). The worst setup slack is at SS in the func mode, and the
worst hold slack is at FF, where both modes give +9.0 ps. The shift mode runs
``core_clk`` at 10 ns, so its worst setup path is a 1 ns maximum delay from
the bridge's held address on ``hclk`` through the read multiplexer into the
read holding register. The top's sign-off report names the worst of these
with the same +143.4 ps in both modes, from ``u_host.u_bridge.hold_addr[13]``
into bit 24 (``u_host.u_regs.hold_rdata[24]``).

Static IR drop
--------------

The drop of each rail comes from the sign-off command's static IR run of each
level, at the power of that level's own workload run. The specification shares
3% per rail as 2% for the top and 1% inside each partition. ``check-ir`` adds
the top's drop to the worse partition's, which is an upper bound, since the
top's worst point need not be the one that feeds the partition's worst cell.

==============================  ===================  ===================  =========
Level, run clean-12             VDD                  VSS                  Limit
==============================  ===================  ===================  =========
``porgy_vfe`` (top)             0.57% (4.00 mV)      0.47% (3.32 mV)      2%
``vfe_bank``                    0.44% (3.06 mV)      0.46% (3.22 mV)      1%
``vfe_encoder``                 0.18% (1.27 mV)      0.18% (1.25 mV)      1%
Top and worse partition         1.01% (bank)         0.93% (bank)         3%
==============================  ===================  ===================  =========

The percentages are those that ``check-ir`` prints (``CHECK ir PASS``, run
``clean-12``), and the drops in mV are from each level's sign-off report of
the same run. The drops are of the 0.7 V supply. The top's worst node on both
rails is a supply pin of a bank, that of ``u_bank2`` on VDD (at 359.3,
210.7 um) and that of ``u_bank3`` on VSS (at 359.3, 91.0 um).

.. figure:: images/porgy_vfe_ir.png
   :width: 100%

   Static drop of the top on VDD (below 0.7 V) and VSS (above ground), from
   the sign-off run of ``porgy_vfe`` in run ``clean-12``. Each 1 um bin shows
   its worst node, and the cross marks the worst node of the rail. Blank bins
   have no node, such as the SRAMs and the gaps between rails. The top's
   analysis sees each partition as one node, so each shows as a single point
   in its outline, and the drop inside a partition is in that partition's own
   row above.

The picture is drawn by ``scripts/ir_picture.py`` (``make ir-picture``) from
the voltage of every supply node that the sign-off command's IR run writes
(``build/signoff/porgy_vfe/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``), with
the outlines of the partitions and SRAMs from the top's final DEF.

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
u_bank0    6       6       +348.8 ps            +673.1 ps
u_bank1    6       6       +355.5 ps            +673.1 ps
u_bank2    6       6       +323.8 ps            +669.8 ps
u_bank3    6       6       +356.9 ps            +673.1 ps
=========  ======  ======  ===================  ===================

For every bank the six hops run from the issue register through the crossbar
slice, the bank's input register, the accumulator macro, the bank's output
register and the crossbar slice again to the encoder's input register
(``CHECK roundtrip PASS``, run ``clean-12``). At SS the worst hop of each bank
is the last one, from the crossbar slice to the encoder's mean registers. At
FF it is the read from the accumulator macro into the bank's output register,
except for ``u_bank2``, whose last hop has 3.3 ps less than its read.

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
  clock reaches without passing a clock gate (95 cells). It feeds the 12 clock
  gates and the 474 registers that have none: the control unit, the host
  interface on both clocks with the flops of STATUS.CLAMPED and
  INT_ENABLE[2], four flops of the input stage, the reset flops and one
  lockup latch. The check lists these 676 ungated clock pins in
  ``build/checks/idle_power/ungated.txt``.
* The gated branches hold the clock gates and every buffer and inverter after
  them, up to the clock pins.
* Registers are the flops and lockup latches, including the internal power of
  their clock pins.
* Other logic is every other standard cell.

The first four rows are internal and switching power. Leakage of all standard
cells is its own row.

=================================  ===========  =======  ===========  =======
Standard cells, run clean-12       Full load    Share    Idle         Share
=================================  ===========  =======  ===========  =======
Clock tree ahead of the gates      0.616 mW     1.3%     0.616 mW     45.0%
Gated clock branches               11.303 mW    24.4%    0.005 mW     0.3%
Registers                          23.926 mW    51.7%    0.530 mW     38.7%
Other logic                        10.274 mW    22.2%    0.035 mW     2.6%
Leakage                            0.160 mW     0.3%     0.183 mW     13.4%
Total                              46.280 mW             1.369 mW
=================================  ===========  =======  ===========  =======

Idle is 3.0% of full load (``CHECK idle_power PASS 3.0%``), against the
specification's limit of 15%. The full-load window runs from 4,702 to
46,947 ns of the workload run and the idle window from 47,270 to 51,270 ns.
No register toggles in the idle window, where the registers' switching power
is zero. The bench keeps the register bus inputs moving there without a
transfer, and the logic behind them draws the 0.035 mW of other logic.

In idle the clock tree ahead of the gates still runs at the full rate, so it
and the clock pins of the ungated registers make up most of the idle figure.
The same script checks that this part of every tree toggles at two
transitions per clock period in the idle window, both in the activity that is
annotated and in the activity that the power is computed with
(``CHECK idle_clock_tree``, 676 of 676 pins). It fails if any pin of the
ungated tree is slower or has no activity. Note that OpenSTA gives a clock
net its clock's activity whatever is annotated, so a low annotation there
would not lower the figure, but the check still catches it.

The figure is an estimate, and it leaves out the following:

* SRAM power, which is reported but not counted (full load 75.856 mW,
  idle 3.609 mW, all of it leakage in idle). The SRAM views are
  typical only, so their figures are rougher than the cells'.
* A run of the routed netlist. The activity comes from the RTL, and every
  netlist register and clock pin took it from its RTL counterpart by name.
  Every clock pin found one, but 396 netlist registers did not. That is the
  number of spare flops of all levels (54 in each bank, 60 in the encoder and
  120 at the top), which are not in the RTL. None of them is used, and all
  have their clocks tied low.
* Glitches. Activity is carried from the RTL registers, clock gates and
  inputs, and OpenSTA propagates it through the logic by probability, which
  knows no delays and takes the inputs of a gate as independent.
* Other corners. Leakage is much higher at SS and 100 C, and the ratio will
  move with it.
* The scan shift mode, and any workload other than the bench's one run.
* The loss in the supply grid and the power of the package.

Other figures of the top
------------------------

These figures come from the top's sign-off report and from the checks that
``make signoff`` runs after it, all in run ``clean-12``:

=================================================  ====================  ======
Figure (check or report)                           Run clean-12          Limit
=================================================  ====================  ======
Setup at SS, func (sign-off slack)                 +32.5 ps              0
Hold at FF, func (sign-off slack)                  +9.4 ps               0
Core clock skew at SS and FF (check-skew)          39.7 ps and 36.0 ps   100 ps
Top's share of the skew at SS and FF (check-skew)  39.7 ps and 31.1 ps   40 ps
Core clock skew across corners (check-skew)        44.7 ps               100 ps
SLVT share of the top (check-slvt)                 7.8%                  25%
Cells of the top, placed (sign-off)                41,893
Cell area of the top (sign-off)                    6,027.4 um2
Wire length of the top (sign-off)                  592,120 um
Longest scan chain (check-scan)                    1,955 registers
Spare groups of the top, reach (check-spares)      60 complete, 49.8 um  50 um
Hand-off slacks against sign-off (check-handoff)   12 within 0.618 ps    1 ps
=================================================  ====================  ======

The top's share of the skew is the spread of its own registers together with
each partition's mean insertion delay. At SS it is the whole skew, within
0.3 ps of its limit. Inside a partition the skew is at most 9.9 ps, against
40 ps.

The top has 25 scan chains: 16 through the banks of 777 registers, four
through the encoder of 856 to 859, four of the top's own of 1,955 and one of
92, with 7 lockup latches. Every chain of every level shifted in the
simulator (``CHECK scan_shift PASS``, 33 chains), and the spare flops stay
off the chains.

Every spare group of every level is complete and in its recorded place with
its inputs tied. The banks' 9 groups reach every cell within 48.9 um and the
encoder's 6 within 48.3 um (``CHECK spares PASS``). The hand-off check times
each level's hand-off views alone in OpenSTA, setup at SS and hold at FF in
both modes, and compares the slacks with sign-off's.
