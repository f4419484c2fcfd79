eco-1: functional ECO of the top for CLAMPED_POINTS
===================================================

The RTL at 78e0b05 adds the read-only register CLAMPED_POINTS (0x018). The
quantizer counts the tile's clamped points in ``clamped_count``, the register
file copies the count into ``clamped_points`` when LAST_VOXELS is loaded, and
the read mux and the bridge's address decode take the new address. We carried
this into the routed release top instead of laying the top out again, with
``make patch-porgy_vfe ECO_BASE=7a36f51`` (4 threads).

The base is the release's top, laid out from the RTL of 7a36f51 taken from git
into ``build/base``. That synthesis gave a netlist equal byte for byte to the
released one, and the top rebuilt from it through its ECO stage gave the same
final DEF, netlist and SDC. The GDS differs only in the time stamps of its
records (2,130 of 137,106,450 bytes). The partitions and their views were not
rebuilt and kept their checksums.

How the patch is made
---------------------

The new RTL is synthesized as the top always is. For the new registers and
for those that the change reaches (``u_host.u_bridge.*``,
``u_host.u_regs.hold_rdata*``, ``u_host.u_regs.hold_error*``), the fan-in
cone is copied from that netlist into the released database. A copy stops at
register outputs, ports and macro pins, and at any net that the database
already has. Such a net is found by its structure (buffers taken as wires) or
by its value under 65,536 random words. A net that reads a new register is
never matched that way. Gates of the release that then drive nothing are
removed. The new cells start at the mean place of their neighbours and are
legalized with every released cell LOCKED. The new flops take the leaf clock
net of the nearest flop of their own module and clock. Setup was repaired with
every released cell and net set dont_touch, and only the nets whose pins
changed lost their wires before the incremental global and detailed route.

The first try matched nets by behaviour with 2,048 words. Sign-off's equiv
check then failed on 16 registers (``u_host.u_bridge.hold_addr[0]``, ``[2]``,
``[3]``, ``[5]`` and all of ``u_quantizer.clamped_count``), because the new
load condition of the held address differs from the old one only when a
transfer addresses word 6. With 65,536 words the check passed.

Results
-------

Figures of the frozen check, against the released top's final DEF:

=================  =====
Figure             Value
=================  =====
cells_added        414
cells_removed      157
cells_resized      0
cells_moved        0
nets_rerouted      1,297
=================  =====

The patch stage itself counted 327 cells from the netlist (24 of them flops),
58 rewired pins of released registers and 763 nets routed again. The router
closed with 0 violations.

Worst slack after the patch, by the flow's own extraction:

==============  =========  =========  =========  =========
Group           Setup SS   Hold SS    Setup FF   Hold FF
==============  =========  =========  =========  =========
core_clk        -88.0 ps   +31.3 ps   +229.3 ps  +12.7 ps
hclk            +501.6 ps  +43.2 ps   +980.6 ps  +16.2 ps
path delay      -1.2 ps               +310.3 ps
==============  =========  =========  =========  =========

Setup misses on the new counter. Its synthesized increment is a chain of ten
OR2 gates from ``clamped_count[0]`` to the top bits, about 115 ps a stage at
SS, and the repair, which may touch only the new cells, took the placed miss
from -477.9 ps to -94.5 ps. The path delay group's -1.2 ps is a released path
(``u_host.u_bridge.hold_wdata[25]/SE``), which read -0.2 ps after the
release's own ECO stage.

Sign-off checks of the patched top, each run alone with ``--only`` (4 jobs):

==========  ======  ============================================================
Check       Result  Line
==========  ======  ============================================================
frozen      PASS    7 of 7 items, placement and clock tree within their except
structure   PASS    7 of 7 items
equiv       PASS    6 of 6 items, compared with scan_en = 0
rtl         PASS    7 of 7 items, 108 of 24,873 points on random cycles
placement   PASS    4 of 4 items
electrical  PASS    13 of 13 items
routing     PASS    6 of 6 items
slack       FAIL    setup/func/SS -0.068 ns, clamped_count[9], 10 ends, -0.241 ns
==========  ======  ============================================================

Sign-off's hold slack is +12.1 ps. The setup miss on the counter is open, and
drc, antenna and the rest of sign-off were not run on the patched top. The
team equivalence job of the patch stage had not ended when this was written.
