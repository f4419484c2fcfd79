top-2: crossbar slices held under their banks
=============================================

In top-1 the worst paths ran from the encoder's update port to the request
registers of crossbar slice 0, 977 ps short::

    Startpoint: u_encoder (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_xbar.g_slice[0].u_slice.req_data[24]$_SDFFE_PP0P_
      0.0  244.9 ^ u_encoder/upd_valid (vfe_encoder)
    ...
    1898.9 v u_xbar.g_slice[0].u_slice.req_data[24]$_SDFFE_PP0P_/D
    -977.3   slack (VIOLATED)

The cells of that path lay at x = 222, 160, 72, 149, 58, 11 and 7 um, and the
slice register itself at (7.5, 44.3), inside the front-end strip. The placer
had pulled slice 0 toward the front end, which feeds all four slices, so the
path crossed the die twice. Flat synthesis keeps hierarchical names only on
registers, so each slice's 356 registers now go into an inclusive region in
the half of the spine under its bank, and the logic follows them. Regions for
the front end and the hub were tried as well, but left the rest of the top
logic with too little room (GPL-0301, 117%), so only the slices have one.

With the slices in place the worst paths moved to the synchronous reset.
``core_rst`` is one register that resets about 7,000 flops over the whole
die, data registers among them::

    -1615.6   512  core_rst$_DFF_P_ -> u_xbar.g_slice[*].u_slice.response_data[*]
    -1266.6    96  core_rst$_DFF_P_ -> u_xbar.g_slice[*].u_slice.response_key[*]
    -1084.3   384  core_rst$_DFF_P_ -> u_xbar.g_slice[*].u_slice.req_data[*]
     -502.6   719  core_rst$_DFF_P_ -> u_response_buffer.entries[*][*]

Global routing then showed the real limit of this floorplan. The 20 um spine
overflowed on every horizontal layer (M2, M4 and M6), with 220,649
overflowing edges and 19% of the die above capacity. top-3 takes the spine to
40 um.

==========  ============  ============
Figure      top-1         top-2
==========  ============  ============
WNS, ps     -977.3        -1,615.6
TNS, ps     -1,921,053    -1,516,551
Overflow    not recorded  220,649
==========  ============  ============
