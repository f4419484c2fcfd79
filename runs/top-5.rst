top-5: the top's power grid under the bumps
===========================================

The first drop analysis of the routed top (top-4) was fed from the package's
bump model: each rail's bumps on a 50 um grid, VSS 25 um from VDD in x and y,
each a 16 um pad on M9. The sources are the points where each pad covers its
own rail's M9 straps, and ``flow/scripts/bumps.py`` writes them from the DEF.
On the grid of top-4 the bumps were set over its straps (VDD columns at
x = 31.6 + 50 n um), which left 54 VDD and 48 VSS bumps. Both rails failed the
top's 2%::

    FAIL  ir           0 of 2 items passed, 423 s
            fail drop/VDD: 2.3996 % (at most 2), 16.8 mV at u_bank0 (164.886, 210.718)
            fail drop/VSS: 2.6951 % (at most 2), 18.9 mV at u_bank2 (359.272, 211.089)
    figures: power_mw=175.13

The worst points were all in the banks, which draw 203 of the 250 mA. The
solver's current file shows how a bank is fed. Its current leaves from nodes
along the M6 pins, the pin ends among them, so a pin end carries its share
along the 0.288 um M6 to the nearest M7 strap. The die's M7 pattern (a pair
every 27 um from x = 5 um) put the first strap 19 um inside the west edge of
the eastern banks and 18 um inside the east edge of the western ones. With
the denser mesh below, the west end of one pin of ``u_bank2`` still carried
0.34 mA over those 19 um.
The second cause was the mesh. Sign-off reads M8 and M9 at 0.4 ohm a square,
as thin as M7, so straps of 1.6 um every 25 um gave each layer about 6 ohm a
square for each rail.

We rebuilt the grid on the routed top-4 database and solved it with the
powers of that run, which showed that the two causes add up:

==================================================  ===========
Grid, VDD                                           Drop
==================================================  ===========
top-4                                               2.40%
M7 pairs of each partition's own, at its edges      1.95%
M8 every 6 um and M9 bands under the bumps          1.34%
the same mesh, and the die's M7 every 13.5 um       0.85%
the mesh and each partition's own M7 (chosen)       0.57%
==================================================  ===========

The fixes are all in ``flow/common/pdn_top.tcl``:

- The partitions' grid has its own M7 pairs, every 26.3 um from 0.4 um inside
  a block's west edge (six over a bank and four over the encoder), so that
  every pin end is within 1.5 um of a strap. The die's pattern remains outside
  the blocks, and the count of M7 straps is about the same.
- M8 has pairs of 1.8 um every 6 um. The top routes no signal above M7.
- M9 runs in bands under the bump columns, which are now centred on the die
  (54 bumps a rail). Each rail has straps of 1.8 um at 2, 6 and 10 um either
  side of each of its columns, and no strap of the other rail passes under a
  pad.

The top was then built again from its netlist to the ECO, against the
partitions' latest views. The router left
no marker, and the flow's last timing (setup -21.6 ps, at
``u_host.u_bridge.hold_wdata[31]/SE``) is again the free scan enable of the
flow's constraints, which sign-off holds (``top-4.rst``). Sign-off's drop on
the new layout::

    PASS  ir           2 of 2 items passed, 562 s
    drop/VDD 0.57171 % (at most 2), 4 mV at u_bank2 (359.345, 210.718)
    drop/VSS 0.47429 % (at most 2), 3.32 mV at u_bank3 (359.272, 91.04)

With each partition's own worst drop on top (0.51% in a bank, 0.18% in the
encoder) the worst sum is 1.09%, against 3%.

=======================  ============  ============
Figure                   top-4         top-5
=======================  ============  ============
Drop, VDD                2.40%         0.57%
Drop, VSS                2.70%         0.47%
Power at the workload    175.1 mW      175.1 mW
Setup, SS                +45.3 ps      +22.9 ps
Hold, FF                 +7.5 ps       +8.5 ps
Hold, SS                 +32.8 ps      +6.1 ps
Router DRC               0             0
Area, um2                93,864        93,702
=======================  ============  ============

The setup figure is sign-off's worst, now in the quantizer
(``u_quantizer.recip[25]`` to ``u_quantizer.s2_high[41]``). The worst hold
path is now at SS, a scan shift from the response buffer into
``u_host.u_regs.tile[123]``. Both moved because the
new M7 straps over the blocks changed the routing, and the top was placed
against the partitions' latest views.

The whole sign-off
------------------

We then ran the whole sign-off on this layout with 8 cores. It took 40
minutes, most of it in the deck, which ran on 286 of the die's 1,426
windows::

    PASS  slack        42 of 42 items passed, 289 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  power        4 of 4 items passed, 524 s
    PASS  routing      6 of 6 items passed, 549 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  lvs          7 of 7 items passed, 814 s
    OPEN  mutants      1 of 2 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 2341 s
    PASS  levels       2 of 2 items passed, 0 s
    FAIL  structure    5 of 6 items passed, 48 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL porgy_vfe (not signed off): 27 passed; failed: structure, record; open: mutants

Three checks did not pass:

- structure: 21 top inputs are unread, all of which the interface ignores
  (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hsize``, ``ahb_hburst``,
  ``ahb_hprot`` and the ring bits ``s_axis_pts_tdata[63:56]``). They are now
  listed in the configuration with their reasons, and ``--only structure``
  passes with 7 of 7 items.
- record: ``runs/signoff.csv`` had no row for the top. The run had not been
  started with ``--record``, so its 21 recorded figures were copied from its
  report into the file, and ``--only structure,placement,record`` then passed
  4 of 4 record items.
- mutants: 25 of 30 caught against the bar of 26, with the same five
  survivors as before. It stays open in ``signoff/pending``.

A whole run with the two changes above has not been made yet. It should
pass but for the open mutants.
