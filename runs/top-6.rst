top-6 and top-7: the point store facing west, and lockup latches
================================================================

Both runs start from the top's netlist of run clean-1 (25,859 cells) and the
partitions' views of that run; only the top's floorplan and its scan stitching
changed.

The floorplan now follows the plan's front end: both point-store macros in R0
with their pins to the west, macro B ending at the front end's east edge
(x 71 um, 8.51 um from the west banks) and macro A a 10 um pin channel west of
it, so that a 20.3 um strip is left at the west edge for the input stage and
macro A's pin registers. Before, macro B stood back to back with A in MY and
faced the banks across 28.84 um, which the channel check failed.

The stitching step now puts the registers of each clock branch one after
another and places a lockup latch (DLLx1, open while the launching branch's
clock is low) where a chain changes branch. The top's core_clk has eight
branches (seven gates and the root), and its four chains got 1, 5, 1 and 0
latches. The partitions and hclk have one branch each and need none.

top-6: the front end allowed into the channel
---------------------------------------------

The front end's placement region covered the areas north and south of the
point store up to the west banks, and the strip between macro B and the banks.
Timing at placement was +70.9 ps (ideal clocks), but the placer packed the
insert queue and the quantizer into the 8.5 um strip east of macro B, at the
spine's mouth, and global routing after placement overflowed::

    Total          8969140       1093307           12.19%            17 / 16 / 16260
    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 299% near (79.8, 174.4) um.

The run was stopped there.

top-7: the front end west of macro B's back
-------------------------------------------

The region's boxes now end at x 71 um (macro B's back), and the strip east of
B is left to the cells that the placer puts there freely. At placement:
+65.4 ps, hold -2.3 ps before the tree, overflow 23. Global routing ended with
an overflow of 8 and detailed routing with no marker. The flow's last timing
after the ECO, in the flow's own constraints with scan_en free: setup -0.8 ps,
hold +6.9 ps (top-5: -21.6 ps and +3.5 ps), the setup miss again the scan
enable into the bridge's holding registers, which sign-off holds in both
modes. Cell area 93,668 um2 without fill.

The whole sign-off run of the top (36 minutes, 8 threads)::

    PASS  structure    7 of 7 items passed, 37 s
            note: latches that are listed: 7
    PASS  slack        42 of 42 items passed, 218 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          7 of 7 items passed, 750 s
    PASS  ir           2 of 2 items passed, 851 s
    OPEN  mutants      1 of 2 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 2164 s
    FAIL  record       21 of 23 items passed, 0 s
            fail setup_slack_ns: 0.059549, recorded as 0.022914 (within 0.02)
            fail wire_length_um: 5.7474e+05, recorded as 5.5186e+05 (within 1.1e+04)
    SIGNOFF FAIL porgy_vfe (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Setup at SS rose from +22.9 to +59.5 ps and hold from +6.1 to +6.9 ps; the
wire length grew 4% (574,740 um), since the front end's logic now reaches the
spine over or around the point store. The two moved figures were then written
to runs/signoff.csv with ``--only slack,routing --record``. The mutants are
those of the unchanged RTL (25 of 30).

The own checks on this layout::

    CHECK roundtrip PASS u_bank0 6, u_bank1 6, u_bank2 6, u_bank3 6 cycles, worst hop slack 294.2 ps
    CHECK skew PASS 26.9 ps slow (top 23.6, partitions up to 13.0); 23.2 ps fast (top 20.5, partitions up to 11.9); 27.3 ps across corners
    CHECK flat-timing PASS setup WNS 26.4 ps (func slow), hold WNS 6.8 ps (func fast)
    CHECK ir PASS VDD 1.07% (top 0.57 + vfe_bank 0.50), VSS 0.99% (top 0.47 + vfe_bank 0.51)
    CHECK slvt PASS vfe_bank 5.8%, vfe_encoder 5.2%, porgy_vfe 7.2% (limit 25%)
    CHECK channels PASS 4 channels, widest 8.51 um (limit 12 um)
    CHECK scan_shift PASS 33 chains shifted (... porgy_vfe 6_final ..., 7 lockup latches)
    CHECK reset_x PASS 0 unknown of 61 control ports after cycle 332 (38 unknown at the start, all known from cycle 6, core reset released at cycle 32)
    CHECK idle_power PASS 2.7% (idle 1.097 mW, full load 40.421 mW, limit 15%, TT Liberty, RTL activity on the 6_final netlists)

The floorplan script, run on the layout of top-5 before the change, failed
on macro B's orientation (``point-store macro at x 30.32 um faces west (FN,
wanted N)``), and passes on top-7.
