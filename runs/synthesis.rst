First synthesis
===============

Each level was synthesized on its own with ``make synth LEVEL=...`` at the slow
corner (SS, 0.63 V, 100 C) against its functional constraints, with all three
threshold flavours allowed and every RTL register kept under its own name. The
top was built with its four banks and the encoder as black boxes, so its count
holds only the top's own logic and its two point-store macros. The package had
``CHANNELS_PER_CYCLE`` = 4.

Cell counts
-----------

Counts include the flops and the clock gates, and leave out the macros. The
limit is 1.5 times the planned size of the level's limits file.

=========== ======= ========= ============ ========== ======== =============
Level       Cells   Registers Area (um2)   Estimate   Limit    Of estimate
=========== ======= ========= ============ ========== ======== =============
vfe_bank    13,735  2,994     9,184        18,000     54,000   76%
vfe_encoder 13,288  2,707     4,938        23,000     69,000   58%
porgy_vfe   23,257  6,959     10,495       13,000     39,000   179%
=========== ======= ========= ============ ========== ======== =============

The area column includes the macros (six in the bank, two in the encoder, two
at the top). With four banks the design holds about 91,500 cells against the
108,000 of the plan.

The top is the one level over its estimate. Most of it is registers, which the
plan did not size unit by unit:

===================== =========
Top unit              Registers
===================== =========
u_drain               2,011
u_xbar                1,425
u_response_buffer     964
u_insert_queue        859
u_host                621
u_quantizer           501
u_control             215
u_point_store         173
u_pass2_seq, u_input  186
===================== =========

The drain's beat buffer and the four crossbar slices, each 128 bits wide in
both directions, account for half of them.

Threshold flavours
------------------

============ ====== ====== ======
Level        LVT    RVT    SLVT
============ ====== ====== ======
vfe_bank     8.1%   87.6%  4.3%
vfe_encoder  10.8%  80.3%  8.9%
porgy_vfe    4.4%   92.6%  3.0%
============ ====== ====== ======

SLVT stays far below the limit of 25% of cells.

Timing
------

By the synthesis estimate of the layout (wires, clock tree and port buffers)
every level meets 1.0 ns, with 0 ps to spare in the bank, 1 ps in the encoder
and 10 ps at the top. Timed with ideal clocks and wires by fan-out alone, the
worst paths are:

=========== ========= ===================================================================
Level       WNS (ps)  Worst path
=========== ========= ===================================================================
vfe_bank    -45       ``u_accumulator.u_divider.stage_count[6]`` to ``stage_rem[7]``
vfe_encoder -62       ``u_features.features[55]`` to ``g_lane[1].u_lane.product[6][14]``
porgy_vfe   -200      ``s_axis_pts_tvalid`` to ``u_input.pending[3]``
=========== ========= ===================================================================

The top's worst path starts at the port: ``s_axis_pts_tvalid`` arrives after
its 450 ps budget and then drives a gate with 70 loads before the pending
count in the input stage. The point-stream inputs should land in a register
with little logic in front of it, or the layout will have to buffer this net
inside the remaining 520 ps.

Channels per cycle
------------------

The encoder was synthesized at each allowed value of ``CHANNELS_PER_CYCLE``,
with everything else unchanged:

== ======= ========= ===========
C  Cells   Registers Area (um2)
== ======= ========= ===========
2  10,608  2,347     4,547
4  13,288  2,707     4,938
8  18,704  3,433     5,751
== ======= ========= ===========

C = 8 comes nearest the encoder's estimate of 23,000 cells. It adds about
5,400 cells to the encoder and 1,200 to the top (24,430), and leaves the
bank unchanged.

Not checked
-----------

These counts come before scan insertion, repair and the clock tree. The top
holds no timing of its partitions, whose views do not exist yet. The bench
did not pass on the RTL at the time, so no netlist was simulated.
