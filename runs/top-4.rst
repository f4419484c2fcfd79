top-4: units held in place, to GDS
==================================

The RTL fixes after top-3 gave each top unit its own reset copy, registered
the point port bits straight into flops, added hub registers in front of the
slices and a port stage with a skid register in the drain. We resynthesized
the top (25,499 cells, 7,879 registers) against the placed partition views and
placed it again. The first placement was worse than top-3, -929.4 ps::

    Startpoint: u_quantizer.origin[32]$_DFF_P_
    Endpoint: u_quantizer.s1_offset[49]$_DFF_P_
     422.0 ^ _38224_/CON (FAx1_ASAP7_75t_SL)      at (79, 71)
     909.3 v load_slew6926/Y (BUFx2_ASAP7_75t_R)  at (81, 133)
    1103.9 ^ _38229_/CON (FAx1_ASAP7_75t_SL)      at (219, 72)
    -929.4   slack (VIOLATED)

The carry chain of one 17-bit adder was split between the two channels on
either side of ``u_bank1``. Three causes were behind this and the other long
paths, and each was found by tracing cells back through the stages:

- The global placer ends with about 3% of the cell area still over the
  partitions, where its density field is flat, and the legalizer then drops
  those cells in the nearest channel. Lowering the target overflow did not
  help, because the placer stalled at 3%.
- A placement region keeps every cell that is not in its group out of its
  box, in global placement and in legalization. The slice regions, which
  covered the spine under the banks, pushed the slices' own multiplexers into
  the channels, and a front-end region pushed the quantizer's adders out of
  the front end.
- With the slice registers free inside their regions, they gathered at the hub
  end. 2,359 nets then crossed the spine at x = 210 um, where the spine's 40 um
  of M2, M4 and M6 offer about 1,900 tracks.

The fixes, all in ``flow/porgy_vfe/``:

- Every top register that takes a partition or SRAM output straight into D,
  or drives such an input through at most one gate, is held in rows beside its
  pin during both global placements (1,907 registers: 365 at each bank, 327 at
  the encoder, 84 and 86 at the point-store macros). The slices need no region.
- Regions remain only for registers with no macro pin, and are small: the
  input stage (10 x 40 um at the west edge), the front end (the strip east of
  the point store), a 6 um band of hub registers at mid-spine under the
  encoder, and the port stage (the spine east of the eastern banks). They are
  dropped after global placement, before legalization.
- Cells still over a block after global placement go to the mean place of
  their nets (about 160 cells).
- ``scan_en`` is taken off its 7,889 flops for global placement. A net that
  spans the die pulls all its outermost cells toward the middle.
- The point-store macros stand back to back, A in R0 facing the input strip
  and B in MY facing a 28 um front-end strip beside the spine.
- A setup repair runs on the legal placement. Without it the placed design was
  at -401.8 ps from long spine wires with slew buffers only.
- The 155 feature pins may take 80 um of the east edge, so that their port
  buffers do not overflow the spine's end in one column.
- The south pins stand under the hub, between the southern banks. Under a bank
  the wire of ``scan_in[2]`` had to go round it, and its buffer saw 415 ps of
  slew against the limit of 320 ps.

Two steps were added once the layout was routed. The project's flat skew
check put the top's share of the core clock skew at 49.3 ps at SS, against
40 ps: the free branch of the controller and the host interface arrived up to
50 ps after the front end's gated branch, although the tree builder had
balanced them to 20.6 ps before routing. A tighter limit on the builder
(10 ps) changed nothing (50.8 ps), so the routed tree is now evened out again
with extraction, which brought the share to 26.6 ps. That left seven scan
inputs 6.6 ps short of hold at FF, and the timing ECO of the flow repaired
them with hold buffers on 801 nets and routed them again, with no DRC marker.

================  ==========  ==========  ===========  ===========  =========
Figure            top-3       first run   placed       routed, ECO  sign-off
================  ==========  ==========  ===========  ===========  =========
Setup WNS, ps     -408.9      -929.4      +63.8        +5.0         +45.3
Setup TNS, ps     -73,110     -34,608     0            0            0
Hold, ps          +37.5       ideal       ideal        +10.7        +7.5
Overflow          6,365       7,141       126          0 (140)      n/a
Router DRC        n/a         n/a         n/a          0            not run
Wire, mm          716         690         622          635          n/a
================  ==========  ==========  ===========  ===========  =========

Placed figures are at the slow corner with placement wire estimates, routed
ones the flow's after extraction at both corners, where the worst setup end is
the ``scan_en`` path described below. The global route's 140 is the number of
gcell edges over the capacity that the router reserves a quarter of (0.25
adjustment); none is over the real capacity.

``signoff run --only slack,electrical`` on the routed top after the ECO, with
the routed partition views, passed both checks (42 and 13 items):

==========  ============  ============
Corner      Setup, ps     Hold, ps
==========  ============  ============
SS          +45.3         +32.8
TT          +186.8        +21.5
FF          +261.6        +7.5
==========  ============  ============

The worst setup path runs from ``m_axis_vox_tready`` (500 ps of input delay)
through the port stage's load enable to ``u_drain.m_axis_vox_tdata`` (+45.3 ps
at SS), three hold buffers on the input included. The worst hold path is a
scan shift between two mean registers of slice 1 (+7.5 ps at FF). Before the
ECO the insert bus from ``u_insert_queue.insert_data`` to ``u_xbar.hub_data``,
about 190 um, was the worst at +54.1 ps.

The project's own flat checks on the routed levels: the core clock skew is
28.8 ps at SS and 31.1 ps at FF (top 26.8 and 31.1 ps, partitions up to 13.0
and 11.9 ps) and passes, and the mean-read round trip is six cycles from every
bank, with 313.6 ps of slack on the tightest hop, and passes. Flat timing
across all levels passes with setup +26.4 ps at SS and hold +9.1 ps at FF in
the functional mode, and +155.6 and +15.1 ps in the shift mode.

In the flow's own constraints ``scan_en`` is free and timed as a core input at
1 ns. Its path into the AHB bridge's flops counts as a clock crossing, whose
1 ns bound starts after the input delay and the core clock's mean arrival. It
missed by 77 ps after the tree, and the repairs of the later steps closed it.
Sign-off holds ``scan_en`` constant in both modes, so no such path exists
there.

Not checked: the whole sign-off (power, drop, DRC, LVS, clocks and the rest).
The sign-off run used a copy of the configuration that names the partitions'
LEF, GDS and views, with the slow view standing in for the typical corner,
which the partitions do not write. The flow's own drop analysis, fed from
bumps of 16 um every 50 um on M9, gave 2.5% on VDD, against the top's share of
2%.
