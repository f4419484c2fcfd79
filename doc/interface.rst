Interface
=========

Porgy-VFE takes lidar points on one AXI4-Stream port, sends voxel features on
another, and is configured and watched over AHB-Lite. The two streams and the
engine run on ``core_clk``. The AHB port and ``irq`` run on ``hclk``, which is
asynchronous to the core. Firmware writes a configuration, commits it, sets
``CTRL.RUN`` and then streams tiles. Each tile comes back as one four-beat
record per voxel, followed by ``STATUS.DONE``.

This page is what the testbench checks against. The plan (:doc:`plan`) covers
how the design gets there.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 1.0 GHz (10 ns in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low, asserted asynchronously, with both clocks
       running for at least 2 x (8 + n) ``core_clk`` cycles, where n is the
       number of whole ``core_clk`` cycles that cover three ``hclk`` cycles
       (32 cycles at 1.0 ns, 34 at 0.85 ns, 36 at 0.8 ns)
   * - ``hclk``
     - in
     - 1
     -
     - register bus clock, 400 MHz (10 ns in shift mode)
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register bus reset, active low, synchronous, at least 2 ``hclk`` cycles
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     -
     - scan chain inputs: [4b+3:4b] bank b, [19:16] encoder, [24:20] top level
   * - ``scan_out``
     - out
     - 25
     -
     - scan chain outputs, same split (0 before scan stitching)

.. list-table:: Point input, west edge
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``s_axis_pts_tvalid``
     - in
     - 1
     - core
     - a point is offered
   * - ``s_axis_pts_tready``
     - out
     - 1
     - core
     - the engine takes the point at this edge
   * - ``s_axis_pts_tdata``
     - in
     - 64
     - core
     - one point, see below
   * - ``s_axis_pts_tlast``
     - in
     - 1
     - core
     - last point of a tile

.. list-table:: Voxel output, east edge
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``m_axis_vox_tvalid``
     - out
     - 1
     - core
     - a beat is offered
   * - ``m_axis_vox_tready``
     - in
     - 1
     - core
     - the consumer takes the beat at this edge
   * - ``m_axis_vox_tdata``
     - out
     - 128
     - core
     - eight channels of one voxel, see below
   * - ``m_axis_vox_tuser``
     - out
     - 24
     - core
     - voxel key, the same on all four beats
   * - ``m_axis_vox_tlast``
     - out
     - 1
     - core
     - fourth beat of a voxel

.. list-table:: Register bus, south edge
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 2 expected, other sizes act as word accesses
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, one cycle after the address phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, active high

Point stream
------------

One beat carries one point. A tile is 1 to 2,048 points and ends with
``s_axis_pts_tlast``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - x
     - INT16
   * - [31:16]
     - y
     - INT16
   * - [47:32]
     - z
     - INT16
   * - [55:48]
     - intensity
     - unsigned 8 bits
   * - [63:56]
     - ring
     - ignored

The engine follows the AXI4-Stream handshake: a point moves at a rising edge
where both ``tvalid`` and ``tready`` are high, and ``tready`` may change
without ``tvalid``. ``s_axis_pts_tready`` is high only while all of these
hold:

* the core is out of reset,
* the engine is in pass 1 of a tile, or is dropping points (after an abort or
  for ``CTRL.FLUSH``),
* ``CTRL.RUN`` is 1 and ``STATUS.ABORT`` is 0,
* the front end's clock has run for at least two cycles.

In idle, a tile starts when ``CTRL.RUN`` is 1, ``STATUS.ABORT`` is 0,
``CTRL.FLUSH`` is 0 and a point is offered. ``tready`` rises at the fourth
edge after the first edge that samples ``tvalid`` high, so the first point is
taken five cycles later than it could be. During a tile, ``tready`` also falls
whenever the bank queues are full, so the source must hold its beat. It is
low from the edge that takes TLAST, and for one cycle after any cycle in which
``tlast`` is high with ``tready`` but without ``tvalid``.

Voxel stream
------------

Every voxel of a completed tile leaves exactly once, as four beats in
consecutive handshakes. Beat m (0 to 3) carries channels 8m to 8m+7, channel
8m+j in bits [16j+15:16j] of ``m_axis_vox_tdata``. Every channel is an INT16
value of at least 0. ``m_axis_vox_tuser`` holds the voxel key on every beat,
{idx_z, idx_y, idx_x} with idx_x in bits [7:0], and ``m_axis_vox_tlast`` is 1
on beat 3. Outside a core reset it is 0 whenever no beat is offered. The
consumer may hold ``m_axis_vox_tready`` low at any time. The engine keeps a
beat and its data stable until it is taken.

The voxels of one tile leave bank by bank, bank 0 first, in an order within a
bank that depends on the directory, and the testbench compares them by key.
All voxels of a tile leave before the next tile's first point is taken, and
``STATUS.DONE`` is set after the last beat of the tile has been taken.
An aborted tile sends no voxel.

The arithmetic from point to channel value is that of the reference model
(:doc:`verification_data`): quantizer, hash, voxel means, seven features,
linear layer, ReLU with shift and saturation, and scatter-max.

Drain timing
~~~~~~~~~~~~

For most tiles the cycle of the first voxel beat depends on how the keys
fall into the banks' directories, and it is left free. For the tiles below
the ports fix it, and the timing is exact.

A voxel's bank is (idx_x xor idx_y xor idx_z) mod 4, and its home slot is
idx_x xor rotl8(idx_y, 3) xor rotl8(idx_z, 5), where rotl8 rotates an 8-bit
index left. A *timed tile* has N points (1 to 1,024) that meet all of these:

* every point lies in a voxel of its own, and no two voxels of one bank share
  a home slot, so that every insert finds its home slot free,
* the points' banks repeat one order of all four banks (0, 1, 2, 3, 0, 1, ...
  or any other order of the four), and the source may leave gaps between
  the points, or the banks alternate between 0 and 1, starting with either,
  and the points come without gaps,
* bank 0 holds at least one of the points (the drain asks bank 0 first, and
  an empty bank costs a DRAIN_EMPTY round trip before the next is asked),
* no core reset, abort or flush happens during the tile, CTRL.RUN stays 1,
  and ``m_axis_vox_tready`` is high from TLAST to the last beat.

Either way a bank never sees two inserts one or three cycles apart. That
would make the later insert wait behind the earlier one's directory write
and end pass 1 a cycle later. Edges are rising edges of
``core_clk``, counted from edge 0, the edge that takes the tile's TLAST. With
m the largest number of voxels in one bank (ceil(N/4) for an order of all
four banks, ceil(N/2) when banks 0 and 1 alternate) and C the channels per
cycle, the first voxel beat is taken at edge

   E = (32/C)N + 3m + 99

so ``m_axis_vox_tvalid`` rises just after edge E - 1. For example a timed tile
of 64 points in the order 0, 1, 2, 3 sends its first beat at edge 403 with
C = 8. At C = 8 the stages add up as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Edge
     - Step
     - Work
   * - 0 to 20
     - 20
     - The last point passes the quantizer (edge 3), the insert queue, hub and
       slice registers (edge 7) and the directory. Its INSERT_DONE is at the
       slice at edge 15 and in the point store at edge 18, and the controller
       enters SWEEP at edge 20.
   * - 20 to S = 41 + 3m
     - 21 + 3m
     - A bank sweeps its n voxels in 3n + 18 cycles, one divider lane a cycle,
       and pulses ``sts_done``. The controller registers the last bank's pulse
       and enters PASS2 three edges later.
   * - S to S + 13 + 4(N - 1)
     - 13 + 4(N - 1)
     - The encoder loads its biases and reports done (S + 6), the sequencer
       starts at S + 8, and point k reaches the issue register at
       S + 13 + 4k, one point every 32/C cycles.
   * - + 17
     - 17
     - The last point's mean read (round trip 6) and encoding, then its four
       UPDATEs in the slice request registers at 14 to 17 edges after its
       issue.
   * - + 18, edge D = S + 4N + 44
     - 18
     - The update path falls quiet, the quiet count reaches 15, and the
       controller enters DRAIN.
   * - D to E = D + 14
     - 14
     - The drain starts two edges after DRAIN, its first DRAIN_NEXT is in the
       slice request register at D + 4 (22 edges after the last UPDATE, Tile
       flow in :doc:`plan`), the beat lands at D + 11, passes the send
       register and is in the port register at D + 13, and is taken at D + 14.

With C = 2 or 4 a point takes 32/C cycles in pass 2, so pass 2 is
(32/C - 4)N edges longer in all, and the drain and the beat layout below are
as at C = 8.

The banks drain in the order 0, 1, 2, 3, and the bank of each beat can be
read from its key on ``m_axis_vox_tuser``. Where every bank that holds
voxels holds two or more, the beats of one bank are taken at consecutive
edges, four for each of its voxels, and the first beat of the next bank is
taken 14 edges after the last beat of the bank before, so 13 edges pass
without a beat. With the order 0, 1, 2, 3 and N of 8 or
more, beat j of the tile (0 to 4N - 1) is therefore taken at edge
E + j + 13b, where b is the bank of beat j.

The gaps follow from the drain's request room. The next bank's first
DRAIN_NEXT waits until the DRAIN_EMPTY answers to the requests sent beyond a
bank's last voxel have freed their reservations, and how soon those come
depends on how far apart the requests left. A bank with one voxel can
therefore shorten the gap after it. For timed tiles in the order 0, 1, 2, 3
the gaps are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - N
     - Voxels in banks 0 to 3
     - Gaps between banks, in edges
   * - 1
     - 1, 0, 0, 0
     - none
   * - 2, 3, 4
     - 1, 1, then 1 or 0
     - 11, then 14
   * - 5
     - 2, 1, 1, 1
     - 14, 11, 14
   * - 6
     - 2, 2, 1, 1
     - 14, 14, 11
   * - 7 or more
     - 2 or more, but 1 in bank 3 at N = 7
     - 14 each

In these tiles too the beats of one bank are taken at consecutive edges.
For other timed tiles with a bank of one voxel, only the first beat is
fixed. Outside timed tiles, or with ``tready`` low at times, only the order
of the beats within a voxel and their handshake are fixed.

Register bus
------------

The slave answers 32-bit word accesses. Other sizes access the word that
contains ``ahb_haddr``. Every transfer is a single transfer: ``hburst`` is
ignored, an INCR burst is served beat by beat, and SEQ is treated as NONSEQ.
``hprot`` is ignored. A response is OKAY, or ERROR with the two-cycle response
of the AMBA specification (``hreadyout`` low with ``hresp`` high, then both
high).

Outside a data phase, ``hreadyout`` is high and ``hresp`` is low. An IDLE or
BUSY transfer, a cycle with ``hsel`` low and an access to an unmapped address
get a zero-wait OKAY response. ``ahb_hrdata`` is zero in every cycle except
the last cycle of the data phase of a register or weight-memory access, where
a read returns its data (after a write its value has no meaning). It is zero
too throughout an ERROR response and for an unmapped address.

All registers and the weight memory sit in the core domain. An access to them
crosses the clock domains by a four-phase request and acknowledge handshake
with two-flop synchronizers each way, so it takes several ``hclk`` wait
states: four or five for a register and eight or nine for a weight word
with a 2.5 ns ``hclk`` and a 1.0 ns ``core_clk``, as the phase of the two
clocks falls.
Unmapped addresses are answered in the ``hclk`` domain without wait states.

The handshake's timing is fixed in edges of the two clocks. The rules below
hold where no edge of one clock falls within the crossing window of a change
launched by the other. Take H as the ``hclk`` edge that ends the first cycle
of the data phase of an access that ends with OKAY.

1. The bridge raises its request at H if it sees the previous access's
   acknowledge low at that edge, and otherwise at the first later ``hclk``
   edge at which it sees it low.
2. With C the first ``core_clk`` edge after the request rises, the core sees
   the request at edge C + 2. A register access is acknowledged at that
   edge, and a weight word at edge C + 12. The weight access passes the
   register file (C + 2), two cycles of delay that let the encoder's clock
   gate open (C + 4), the weight store's port and row access, which answers
   at C + 10, and one register each in the controller and the register file.
3. With K the first ``hclk`` edge after the acknowledge rises, the bridge
   sees it at edge K + 2. There it raises ``hreadyout``, drives the read data
   and lowers its request, and the access completes at edge K + 3.
4. With C' the first ``core_clk`` edge after the request falls, the core
   lowers the acknowledge at edge C' + 2. With K' the first ``hclk`` edge
   after that, the bridge sees the acknowledge low at edge K' + 2 and later.

For example, with those clocks, an access whose H comes 0.27 ns before a
``core_clk`` edge has four wait states for a register and eight for a weight
word, and one whose H comes 0.77 ns before one has five and nine.

The crossing window comes from the first flop of the two-flop synchronizer
that takes the change. A change is taken for certain at an edge of the
capturing clock if it comes at least the flop's setup time plus that clock's
setup uncertainty before the edge, and it is left for the next edge if it
comes at least the hold time plus the hold uncertainty after it. In the
layout every synchronizer's first flop is an ``SDFHx1_ASAP7_75t_R``. At the
slews it sees there (up to 82 ps at D and 41 ps at CLK), its Liberty gives a
setup of at most 50 ps and a hold of at most 4 ps at SS, and less at FF.
With the clock uncertainties of the timing sign-off this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Capturing clock
     - Window before its edge
     - Window after its edge
   * - ``core_clk`` (request)
     - 50 + 30 = 80 ps
     - 4 + 10 = 14 ps
   * - ``hclk`` (acknowledge, reset flag, ``irq``)
     - 50 + 75 = 125 ps
     - 4 + 10 = 14 ps

A change inside the window can be taken at either of the two edges around
it, so that step of the rules can end one edge earlier or later. An access
with such a step may complete at any ``hclk`` edge between the ends that the
two choices give, and the acknowledge edge of rule 2 may be either of two. For
example, with a ``core_clk`` of 2.5/3 ns the clocks keep one phase, and in
the testbench every ``hclk`` edge falls 102 ps before a ``core_clk`` edge,
just outside the window.

Weight accesses end with ERROR outside IDLE (Weight memory), so the weight
store's port never waits for the encoder's own reads. An access that ends
with ERROR, and any access that meets a reset of either domain, has no fixed
length.

``irq`` is the level (``STATUS.ABORT`` and ``INT_ENABLE[0]``) or
(``STATUS.DONE`` and ``INT_ENABLE[1]``) or, from release 2.1,
(``STATUS.CLAMPED`` and ``INT_ENABLE[2]``), synchronized into ``hclk``. It
follows a change of those bits within one ``core_clk`` cycle and three
``hclk`` cycles.

Registers
---------

Offsets are byte addresses. Reads of write-only fields and of reserved bits
return 0, and writes to read-only registers and reserved bits are ignored with
OKAY. Unmapped addresses in 0x0000-0x7FFF and 0x9000-0xFFFF read 0 and ignore
writes, with OKAY. Every register is reset by the core reset, not by
``hresetn``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5646_4501
     - design identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - run and flush
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x51
     - engine state and sticky events
   * - 0x00C
     - INT_ENABLE
     - RW
     - 0
     - interrupt enables
   * - 0x010
     - TILE_COUNT
     - RO
     - 0
     - tiles accepted since the core reset
   * - 0x014
     - LAST_VOXELS
     - RO
     - 0
     - voxels of the last completed tile
   * - 0x018
     - CLAMPED_POINTS
     - RO
     - 0
     - clamped points of the last completed tile
   * - 0x020
     - ORIGIN_X
     - RW, staging
     - 0
     - [15:0] tile origin x, INT16
   * - 0x024
     - ORIGIN_Y
     - RW, staging
     - 0
     - [15:0] tile origin y, INT16
   * - 0x028
     - ORIGIN_Z
     - RW, staging
     - 0
     - [15:0] tile origin z, INT16
   * - 0x02C
     - RECIP_X
     - RW, staging
     - 0
     - [15:0] voxels per unit along x, unsigned with 16 fraction bits
   * - 0x030
     - RECIP_Y
     - RW, staging
     - 0
     - [15:0] as RECIP_X, along y
   * - 0x034
     - RECIP_Z
     - RW, staging
     - 0
     - [15:0] as RECIP_X, along z
   * - 0x038
     - FEAT_SHIFT
     - RW, staging
     - 0
     - [4i+3:4i] right shift of feature i, i = 0 to 6
   * - 0x03C
     - OUT_CFG
     - RW, staging
     - 0
     - [4:0] OUT_SHIFT, [10:8] WEIGHT_SET
   * - 0x040
     - COMMIT
     - WO
     - 
     - [0] writing 1 commits the staging registers, reads 0
   * - 0x8000-0x8FFF
     - weights
     - RW in IDLE
     - not reset
     - weight memory window

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 10 14 12 64

   * - Bits
     - Field
     - Access
     - Function
   * - [0]
     - RUN
     - RW
     - 1 lets tiles start and lets pass 1 take points. Cleared by the core
       reset.
   * - [1]
     - FLUSH
     - RW, self-clearing
     - 1 makes the engine, once idle with RUN = 1, take and drop points up to
       and including the next TLAST, then the bit clears itself at the third
       ``core_clk`` edge after the edge that takes that TLAST, so a read
       acknowledged from the fourth edge on returns 0. No tile starts while
       it is 1. Writing 0 cancels a flush that is still waiting
       for RUN. Once the engine drops points, the flush runs to its TLAST.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 14 12 64

   * - Bits
     - Field
     - Access
     - Function
   * - [0]
     - BUSY
     - RO
     - a tile is in flight or a clear is running
   * - [1]
     - ABORT
     - RO, W1C
     - a tile was aborted by a directory overflow or a 2,049th point. While
       it is 1 the engine takes no point. It is set as the clear after the
       aborted tile ends, once the tile's points up to TLAST have been
       dropped. The edge is free beyond that order.
   * - [2]
     - DONE
     - RO, W1C
     - a tile finished its drain
   * - [3]
     - SATURATED
     - RO, W1C
     - some feature or output channel saturated in a finished tile
   * - [6:4]
     - PHASE
     - RO
     - IDLE 0, PASS1 1, SWEEP 2, PASS2 3, DRAIN 4, CLEAR 5. From a core
       reset until the clear after it ends, PHASE reads CLEAR and BUSY 1.
   * - [7]
     - CLAMPED
     - RO, W1C
     - from release 2.1: a completed tile had clamped points. It is set at the
       core edge that loads CLAMPED_POINTS with a value other than 0.

.. list-table:: INT_ENABLE fields
   :header-rows: 1
   :widths: 10 14 12 64

   * - Bits
     - Field
     - Access
     - Function
   * - [0]
     - ABORT
     - RW
     - raise ``irq`` while STATUS.ABORT is 1
   * - [1]
     - DONE
     - RW
     - raise ``irq`` while STATUS.DONE is 1
   * - [2]
     - CLAMPED
     - RW
     - from release 2.1: raise ``irq`` while STATUS.CLAMPED is 1

TILE_COUNT [31:0] counts every entry into pass 1, aborted tiles included, and
wraps at 2^32. LAST_VOXELS [10:0] is the number of voxels sent by the last
completed tile (at most 1,024).

CLAMPED_POINTS [11:0] is the number of points of the last completed tile
whose voxel index was clamped on at least one axis, 0 to 2,048. The quantizer
clamps an index below 0 to 0 and one above 255 to 255, so these points were
merged into an edge voxel. A value other than 0 tells firmware that the
tile's origin or voxel size left part of the sweep outside the grid. The
clamping itself is unchanged by the count.

CLAMPED_POINTS is loaded at the same core edge as LAST_VOXELS and
STATUS.DONE, after the tile's last beat has been taken. In a timed tile of
all four banks with N of 8 or more (Voxel stream, Drain timing) that is the
11th edge after the edge that takes the last beat. In other tiles the edge
is free. The register changes at no other time:

* An aborted tile loads neither register, so both keep the values of the
  last completed tile.
* Points dropped for FLUSH, or after an abort up to TLAST, are not counted,
  and a flush leaves the register unchanged.
* A core reset clears it to 0. A reset of ``hresetn`` alone leaves it
  unchanged.
* A read acknowledged by the core (Register bus, rule 2) at the edge that
  loads the register returns the value from before the load, and a read
  acknowledged at a later edge returns the new value. LAST_VOXELS behaves in
  the same way.

From release 2.1, STATUS.CLAMPED lets firmware take an interrupt instead of
polling CLAMPED_POINTS. The bit is set only at an edge that loads
CLAMPED_POINTS with a value other than 0. A completed tile without clamped
points, an aborted tile and a flush leave it as it is. It is cleared by a
STATUS write with bit 7 set, like the other W1C bits, and by a core reset,
while a reset of ``hresetn`` alone leaves it. When a clearing write is
acknowledged at the edge that sets it, the set wins and the bit reads 1.
INT_ENABLE[2] is cleared by a core reset only, like the other enables.

Staging and commit
~~~~~~~~~~~~~~~~~~

The configuration registers from ORIGIN_X to OUT_CFG exist three times. The
staging copy is what firmware writes and reads back. Writing COMMIT with bit 0
set copies every staging register into the committed copy in one core cycle.
When a tile enters pass 1, the committed copy is copied into the tile copy,
which is the only one the engine uses. A write to staging therefore never
reaches a tile that has started, and COMMIT during a tile takes effect at the
next tile.

Weight memory
~~~~~~~~~~~~~

The window holds two memories of 64 rows of 256 bits. Word w (0 to 7) of row
r (0 to 63) of memory m (0 or 1) is at 0x8000 + m * 0x800 + r * 0x20 + w * 4
and holds row bits [32w+31:32w]. The row layout is in the plan (memory
layouts). A word write is a read-modify-write of its row, so the other seven
words are kept. The memories are not cleared by any reset.

Weight accesses are allowed only while STATUS.PHASE is IDLE. In any other
phase, and while the core is in reset, they end with ERROR and change nothing.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
memory or port, and says where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Staging register write during a tile
     - The staging copy changes and reads back the new value. The tile in
       flight keeps its tile copy.
   * - COMMIT during a tile
     - The committed copy changes at once. The tile in flight is not affected,
       and the next tile uses the new set.
   * - COMMIT in the same core cycle as a tile start
     - The tile copy takes the committed set as it was before that cycle. The
       new set is used from the next tile on. Firmware that needs the new set
       for a tile commits it before it sets RUN or before the tile's first
       point is offered.
   * - Staging writes and COMMIT back to back
     - The bus serves one access at a time and each ends only when the core
       has done it, so a COMMIT always copies every earlier staging write.
   * - CTRL.RUN cleared during a tile
     - The tile goes on. In pass 1, ``s_axis_pts_tready`` falls within a few
       cycles and stays low until RUN is set again, and then the tile
       continues where it stopped. A point taken while ``tready`` was still
       high belongs to the tile. Other phases do not look at RUN.
   * - CTRL.FLUSH set during a tile
     - Nothing happens until the tile has ended. The engine then drops points
       up to and including the next TLAST, which is the whole next tile if
       the source is between tiles.
   * - CTRL.FLUSH set with RUN = 0
     - The flush waits, with ``tready`` low, until RUN is 1.
   * - CTRL.FLUSH written while a flush ends
     - A write of FLUSH = 1 acknowledged (Register bus, rule 2) at or before
       the second ``core_clk`` edge after the edge that takes the flushed
       TLAST is taken up by the running flush, and the bit then clears with
       it. A write acknowledged at the third edge or later starts a new
       flush, which drops points up to and including the next TLAST once the
       engine is idle with RUN = 1.
   * - STATUS W1C write in the cycle the same bit is set
     - The set wins, so the bit reads 1 and no event is lost.
   * - Weight access during a tile or a clear
     - ERROR, memory unchanged. The tile uses the weights it had.
   * - Weight access in IDLE while a point is offered
     - The access started first finishes first. A tile start waits for a
       weight access in progress (``tready`` rises a few cycles later), and a
       weight access that arrives after the tile has started ends with ERROR.
       A weight access that the core sees in the cycle of the tile start ends
       with OKAY without delaying the tile, and that tile uses a written
       word.
   * - AHB access during a core reset
     - Register and weight accesses end with ERROR. A register access and a
       weight read have no effect. A weight write may or may not have written
       its word, and the other seven words of its row are kept.
       Unmapped addresses answer OKAY as usual. The bridge sees a reset up to
       three ``hclk`` cycles late, so an access whose core side had already
       finished when the reset asserted can still end with OKAY. Its read data
       is then the value read before the reset, and its write took effect
       before the reset.
   * - AHB access just after a core reset
     - An access that started while the core was in reset ends with ERROR,
       even if the reset ended during it. An access that starts after the
       bridge has seen the reset end is served. The bridge sees the end up to
       three ``hclk`` cycles after the core does, so a retry may get ERROR
       once more. During the clear that follows the reset, registers are
       served and weight accesses end with ERROR.
   * - ``hresetn`` during an access
     - The access is abandoned and the master gets no response for it. A
       write that had already been passed to the core may still be done with
       its own address and data, and is never done with other values. A read
       has no effect. The core registers are not reset.
   * - AHB access in the first cycle after ``hresetn`` ends
     - Served. If a core access from before the reset is still crossing, the
       new access gets wait states until that one has finished.
   * - Overflow that comes back after TLAST
     - The tile aborts. No further point is dropped, so the next tile is not
       touched. ``tready`` stays low from then until firmware clears ABORT.
   * - Overflow before TLAST
     - The rest of the tile is taken and dropped up to and including TLAST,
       then the engine stops as above.
   * - Two aborts in a row
     - Each abort stops the engine with ABORT = 1, and the next tile can only
       start once firmware has cleared ABORT, so firmware sees every abort on
       its own. TILE_COUNT tells which tile was the last one taken.
   * - Voxel order within a tile
     - Free. The testbench compares by key.
   * - Voxel order across tiles
     - Every voxel of a tile leaves before any point of the next tile is
       taken.
   * - Point offered during CLEAR
     - Not taken (``tready`` low). It is taken once the clear has ended and
       the conditions for a tile start hold. After a core reset that needs
       firmware to set RUN.
   * - Point offered in the cycle ``core_rst_n`` asserts
     - The synchronized reset reaches the ports two ``core_clk`` edges after
       ``core_rst_n`` falls. A point taken at one of those two edges belongs
       to the interrupted tile and is lost with it. From the next cycle on,
       ``tready`` is low.
   * - Beat pending when ``core_rst_n`` asserts
     - As for points, a beat may still be taken at the next two edges. Then
       ``m_axis_vox_tvalid`` falls, and the voxel in flight may end without
       its fourth beat (no ``tlast``). The consumer drops such a voxel.
   * - Source in mid-tile after a core reset
     - The engine does not take points until firmware sets RUN. Firmware sets
       FLUSH with RUN, so that the rest of the interrupted tile is dropped up
       to its TLAST, and then sends the tile again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Engine and streams
     - Register bus
   * - ``core_rst_n`` alone
     - The tile in flight is lost. Every register returns to its reset value
       (RUN = 0). ``tready`` and ``m_axis_vox_tvalid`` are low during the
       reset. After it, the engine clears every bank directory (PHASE = CLEAR,
       BUSY = 1, at least 256 cycles) and then goes to IDLE.
     - Bridge unaffected. Core accesses end with ERROR as described above.
       ``irq`` falls because the status bits are cleared.
   * - ``hresetn`` alone
     - Unaffected. A tile in flight completes and the status bits keep their
       values.
     - The bridge returns to idle with ``hreadyout`` high and OKAY. The
       access in progress is abandoned as described above. ``irq`` is valid
       again within three ``hclk`` cycles after release.
   * - Both
     - As ``core_rst_n`` alone.
     - As ``hresetn`` alone, and then as after a core reset.

While a reset is asserted, no port accepts a transfer for the logic behind it:
the stream ports keep ``tready`` and ``tvalid`` low, and the bridge keeps
``hreadyout`` high and ignores transfers, as AMBA requires during reset.
``m_axis_vox_tlast`` is cleared one edge after ``tvalid`` falls and stays 0
until the next beat. ``m_axis_vox_tdata`` and ``m_axis_vox_tuser`` are not
reset.
