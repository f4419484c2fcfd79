Plan
====

Porgy-VFE turns lidar points into voxel features. A tile of up to 2,048
points is read twice. Pass 1 quantizes every point to a 24-bit voxel key,
inserts it into one of four voxel banks and sums its coordinates there. After
a sweep has turned the sums into means, pass 2 reads every point again from
the point store, builds seven INT8 features from the point and the mean of its
voxel, runs them through a 7-to-32 linear layer and merges the 32 channels
into the voxel by scatter-max. The voxels then drain out with their keys. The
design is in ASAP7 at 1.0 GHz and has three levels: the top ``porgy_vfe``, the
bank partition ``vfe_bank`` (placed four times as ``u_bank0`` to ``u_bank3``)
and the encoder partition ``vfe_encoder`` (``u_encoder``).

What is seen at the ports and registers is in :doc:`interface`. This page
explains how the design meets it, and gives the sizes and budgets that the
layout and the testbench use.

Tile flow
---------

The top's phase controller runs one phase at a time and starts a phase only
when every unit has retired the one before.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Phase
     - Work
     - Ends when
   * - IDLE
     - Clock gates closed except for the control unit, the input stage's port
       and wake flops and the host interface.
     - RUN = 1, ABORT = 0, FLUSH = 0 and a point is offered
   * - PASS1
     - Quantize, hash, insert into the banks, accumulate sums and counts,
       store every point with its bank and slot.
     - TLAST taken, every insert back and written to the point store
   * - SWEEP
     - Every bank divides its sums by the counts, all banks at once.
     - every bank has pulsed ``sts_done``
   * - PASS2
     - Read each point, read its voxel mean, encode, send four feature updates.
     - every update has reached its bank and every bank reports idle
   * - DRAIN
     - Ask each bank in turn for its voxels, up to three requests in flight,
       and send four beats per voxel.
     - every bank has answered DRAIN_EMPTY and the last beat has left
   * - CLEAR
     - Invalidate every directory entry and the occupancy vectors. Runs only
       after a core reset or an aborted tile.
     - every bank has pulsed ``sts_done``

When a tile starts, the control unit copies the committed configuration into
the tile copy, counts the tile in TILE_COUNT and opens the clock gates. The
input stage raises ``tready`` once its clock has run for two cycles, four
edges after it first captured ``tvalid``. In a
normal tile the drain invalidates each directory entry as it sends the voxel,
so the banks are empty at the end of the drain and no clear is needed between
tiles.

An abort is caused by a directory overflow or by a 2,049th point. If TLAST has
not been taken yet, the input stage takes and drops the rest of the tile up to
and including TLAST. Once every insert in flight has come back, CLEAR runs,
then ABORT is set and the engine waits with ``tready`` low until firmware
clears it. No voxel of an aborted tile is sent.

The phase controller never ends pass 2 on a busy level that is older than its
last update. It ends pass 2 only after the encoder and the whole update path
(encoder output, hub register and slice request registers) have been quiet for
15 cycles. With the quiet count, the change of phase and the drain's own
request register, the first DRAIN_NEXT of a tile is held in a slice request
register no sooner than 22 cycles after the last cycle in which one held an
UPDATE, whichever bank either goes to. The bank relies on this ordering: an update
goes from its input register straight to its feature macro and its merge is
written two edges later, while a DRAIN_NEXT passes the bank's queue and slot
finder before it reads a feature macro, so every merge is done long before
the first drain read. The message model found the case that this rule
closes (see Protocol models).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Level
     - Job
   * - Input stage
     - top, west
     - AXI4-Stream slave for points, tready control, drop mode for aborts and
       FLUSH
   * - Quantizer and hash
     - top, west
     - key from origin and reciprocal voxel size, bank and home slot by XOR
       hash
   * - Point store
     - top, west
     - two 2048x39 macros with each point's coordinates, intensity, bank and
       slot
   * - Pass 2 sequencer
     - top, west and spine
     - reads the point store in index order, one point every 32/C cycles, and
       sends it to the issue register at the hub
   * - Crossbar
     - top, spine
     - hub register that merges inserts and updates and decodes the bank, and
       one slice under each bank's port edge for requests, mean reads,
       responses and credits
   * - Drain
     - top, hub and spine
     - DRAIN_NEXT requests, landing registers, beat buffer with reserved room,
       port stage with a skid register as AXI4-Stream master on the east edge
   * - Control
     - top, hub
     - phase controller, clock enables, status events
   * - Host interface
     - top, hub
     - AHB-Lite bridge on ``hclk``, clock crossing, register file, weight
       window forwarding
   * - Directory
     - bank
     - 256x34 macro, coalesced chaining, occupancy vector, lowest free slot
   * - Accumulator
     - bank
     - 256x128 macro, sums and count per slot, sweep to means, mean-read port
   * - Feature store
     - bank
     - four 256x128 macros, eight INT16 channels per macro, scatter-max merge
       beside each macro
   * - Feature builder
     - encoder
     - seven INT8 features with shifts and saturation
   * - Linear layer
     - encoder
     - C lanes of 7 INT8 products plus bias, ReLU, shift, INT16 saturation
   * - Weight store
     - encoder
     - two 64x256 macros, eight weight sets, biases loaded into registers at
       the start of pass 2

The unit notes are :doc:`top`, :doc:`bank`, :doc:`encoder` and :doc:`host`.
C is ``CHANNELS_PER_CYCLE`` in the RTL package (8, and 2 or 4 allowed).

Throughput
----------

The requirements allow 5 + 32/C cycles per point for a whole tile on the
sustained workload, 9 at C = 8. The budget below is an estimate for a full
tile of 2,048 points with 1,024 voxels, the most the banks can hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 12 12

   * - Phase
     - Cycles per tile
     - Per point
     - C = 2
     - C = 4
     - C = 8
   * - Pass 1
     - about 2,300
     - 1.12
     - 1.12
     - 1.12
     - 1.12
   * - Sweep (3 per slot, 256 slots)
     - 768
     - 0.38
     - 0.38
     - 0.38
     - 0.38
   * - Pass 2
     - 2,048 x 32/C
     - 32/C
     - 16.0
     - 8.0
     - 4.0
   * - Drain (4 per voxel)
     - 4,096
     - 2.0
     - 2.0
     - 2.0
     - 2.0
   * - Tile start, phase changes, pipeline tails
     - about 100
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - Total
     -
     -
     - 19.55
     - 11.55
     - 7.55
   * - Limit 5 + 32/C
     -
     -
     - 21
     - 13
     - 9

Every C keeps about 1.45 cycles per point in hand. Pass 1 takes one point per
cycle when the points spread over the banks, and a bank takes one insert every
two cycles. A tile whose points all fall into one bank takes 2 cycles per point
in pass 1, which still fits (8.4 at C = 8). The drain reaches 4 cycles per
voxel only with up to three DRAIN_NEXT in flight, because a request's first
beat reaches the drain's send register nine cycles after the request.

The bench measures the phases at C = 8 from the controller's state changes:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Phase
     - ``workload``, per tile (734, 734, 735 voxels)
     - ``full``, per tile (1,000 voxels)
   * - Pass 1, tile start included
     - 2,235 to 2,287
     - 2,634
   * - Sweep
     - 585 to 603
     - 789
   * - Pass 2
     - 8,236
     - 8,236
   * - Drain
     - 2,998 to 3,002
     - 4,062
   * - Cycles per point
     - 6.876 (``cycles_per_point``, all three tiles)
     - 7.68 (pass 1 start to drain end)

Pass 1 of ``full`` is slower than the budget because its points fill two banks
to all 256 slots, where inserts walk longer chains. The tile still ends well
under 9 cycles per point.

Bank protocol
-------------

Each bank has a request channel and a response channel of 128 data bits, and a
separate mean-read lane so that updates never delay a mean read.

* INSERT and DRAIN_NEXT travel under credits. The crossbar holds
  ``BANK_QUEUE_DEPTH`` (4) credits per bank, spends one per request and gets
  one back with every ``req_credit`` pulse.
* UPDATE needs no credit. Updates to one bank address different macros in
  turn, and one macro sees at most one update every 32/C cycles.
* Responses have no backpressure. The front end reserves a place in its
  response buffer before it sends an INSERT, and the drain reserves four beats
  before it sends a DRAIN_NEXT.
* A DRAIN_NEXT is answered by four DRAIN_BEATs of the bank's lowest valid slot
  in consecutive cycles, or by one DRAIN_EMPTY.
* ``ctl_phase`` reaches the bank through fewer registers than any request, so
  a request sent after a phase change never arrives before it.

Inserts pass the directory in order, and a lookup waits behind every directory
write of the insert before it. The directory serves one insert at a time:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Insert
     - Directory cycles
     - Example
   * - new key, home slot free
     - 1
     - first point of a voxel
   * - key found at chain position i (home is 0)
     - 2 + i
     - 2 at home
   * - new key after a chain of L entries
     - L + 3
     - 4 behind a foreign home entry
   * - overflow after a chain of L entries
     - L + 2
     -

The accumulator takes an insert at most every other cycle, so a bank never
serves more than one insert per two cycles. The credit loop (insert bus, hub
and slice registers, bank input register, queue, ``req_credit`` register and
the slice's credit register) is eight cycles for a new voxel at a free home,
because the insert queue spends a returned credit in the cycle it arrives. The
four credits therefore just carry the sustained rate. Chains fill the queue and
hold ``tready`` low. Nothing is lost.

Memory layouts
--------------

.. list-table:: Point store, two 2048x39 macros, address = point index
   :header-rows: 1
   :widths: 16 16 68

   * - Macro
     - Bits
     - Content
   * - A
     - [15:0]
     - x, written when the insert leaves
   * - A
     - [31:16]
     - y
   * - B
     - [15:0]
     - z, written when INSERT_DONE returns
   * - B
     - [23:16]
     - intensity
   * - B
     - [25:24]
     - bank
   * - B
     - [33:26]
     - slot

Bits [38:32] of A and [38:34] of B are unused.

.. list-table:: Directory, 256x34 per bank, address = slot
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [33]
     - valid
   * - [32:9]
     - key
   * - [8]
     - link valid
   * - [7:0]
     - link, the next slot of the chain

The accumulator (256x128 per bank, address = slot) holds Sx, Sy and Sz (32-bit
signed sums of the raw coordinates) and the count N (12 bits) in pass 1. The
sweep writes the means Mx, My and Mz (INT16, S/N truncated toward zero) over
the sums. The bit positions are in :doc:`bank`.

Feature macro m (0 to 3, 256x128 per bank, address = slot) holds channels 8m
to 8m+7 of every voxel, channel 8m+j as INT16 in bits [16j+15:16j], the same
layout as the update and the output beat. A new voxel's four rows are written
with zeros in pass 1.

The weight store has two 64x256 macros W0 and W1, with eight weight sets of
eight rows. For set S:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Content
   * - W0 8S+k, k = 0 to 3
     - channels 8k to 8k+3. Channel j of the row uses bits [56j+55:56j], and
       its weight for feature i is the INT8 in bits [56j+8i+7:56j+8i].
       Bits [255:224] are unused.
   * - W1 8S+k, k = 0 to 3
     - channels 8k+4 to 8k+7, same layout
   * - W0 8S+4
     - INT16 biases of channels 0 to 15, channel j in bits [16j+15:16j]
   * - W0 8S+5
     - INT16 biases of channels 16 to 31
   * - W0 8S+6, 8S+7, W1 8S+4 to 8S+7
     - unused

Mean-read round trip
--------------------

A mean read goes from the issue register at the hub to the bank and back to
the encoder through six registers. The count is the same for every bank,
because every bank's port edge lies on the spine at the same distance from the
crossbar's centre.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - issue register
     - spine, at the hub
   * - 1
     - crossbar slice, request side
     - spine, under the bank
   * - 2
     - bank input port register
     - bank, spine edge
   * - 3
     - accumulator macro captures the address
     - bank, hub end
   * - 4
     - bank output port register (``mrd_mean``)
     - bank, spine edge
   * - 5
     - crossbar slice, response side
     - spine, under the bank
   * - 6
     - encoder input port register
     - encoder, spine edge

``MEAN_READ_LATENCY`` in the RTL package is 6, against the limit of 8. The
point record goes from the issue register straight to the encoder's ``pnt_``
input register at edge 1, and the encoder delays it by
``MEAN_READ_LATENCY`` - 1 cycles so that point and mean meet. If the farthest
bank needs a repeater stage, every bank gets it and the parameter becomes 7.
The round-trip script measures the edges on the routed design.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 / 10 ps
   * - ``hclk``
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 75 / 10 ps

The modes are ``func`` and ``shift``. Only the AHB bridge, its half of the
crossing and ``irq`` run on ``hclk``.

``core_rst_n`` is asserted asynchronously. It passes a two-flop reset
synchronizer (the only asynchronous flops of the design) and a third plain
``core_clk`` flop, which feeds ``core_rst`` and one copy for each top unit at
the fourth. All copies switch at the same edge, and they are the only signals
used for synchronous resets, clock-gate enables and the gating of ``tready``
and ``m_axis_vox_tvalid``. So no asynchronous edge reaches a port or a
synchronous flop, and no single flop drives the resets of the whole die. Each
partition gets ``core_rst_n`` from a register in the control unit, reset by
its copy, and registers it once more behind its root gate. Every gate enable is
ORed with the reset, so gated flops see reset edges.

``hresetn`` is released synchronously to ``hclk`` by the system, and the bridge
uses it directly as its synchronous reset. A transfer in the first cycle after
its release is served.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every flop behind it has seen at least one clock edge
with its reset high, and until every handshake that crosses into the other
domain has seen it.

.. list-table:: ``core_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``core_clk`` cycles
   * - reset synchronizer
     - 2
   * - third flop of the pipeline
     - 1
   * - ``core_rst`` and the unit copies
     - 1
   * - partition reset register in the control unit
     - 1
   * - partition root gate opens (enable through the ICG latch)
     - 1
   * - partition reset register behind the gate
     - 1
   * - first reset edge at every partition flop
     - 1
   * - "core in reset" flag register, two-flop synchronizer and bridge register
       on ``hclk`` (3 x 2.5 ns = 7.5 ns)
     - n, the whole cycles that cover 7.5 ns
   * - total
     - 8 + n

The top units behind their own gates, and the register file's configuration
copies, are covered by the same count (reset copy, gate, first reset edge).
The ``hclk`` part is a fixed time, so its count grows as ``core_clk`` gets
faster: n is 8 at 1.0 ns, 9 at 0.85 ns and 10 at 0.8 ns. We double the total
to cover the phase of ``hclk`` against ``core_clk`` and the synchronizer's
uncertain cycle on both crossings, which gives the minimum in the Ports table
of :doc:`interface`, 32 ``core_clk`` cycles at 1.0 ns.

``hresetn`` must be low for at least 2 ``hclk`` cycles. The first edge clears
the bridge's state and its request flop. The second registers ``hreadyout``
high and OKAY from the cleared state, so the master sees an idle slave in the
first cycle after release. The bridge then waits for a crossing left over from
before the reset to finish before it starts a new one.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone loses the tile in flight, returns every register to its
reset value and runs CLEAR before IDLE. The bridge keeps running and answers
every core access that overlaps the reset with ERROR. An ``hresetn`` alone
resets only the bridge. The engine, the registers and the tile in flight are
unaffected, and a write that had already crossed is done with its own address
and data (the holding registers have no reset). The interface page gives the
outcome at the ports for each case.

No port accepts a transfer while the logic behind it is in reset. ``tready``
and ``m_axis_vox_tvalid`` are gated with ``core_rst``, core accesses end with
ERROR while the core is in reset, and the bridge answers nothing while
``hresetn`` is low.

Clock gating and skew
~~~~~~~~~~~~~~~~~~~~~

Each partition has one clock gate right at its clock pin and no ungated flop.
The top has a gate in front of the front end, the point store, the crossbar
and the drain. The control unit, the input stage's port and wake flops and the
host interface run on the ungated clock, except the register file's staging,
committed and tile copies of the configuration, which have gates of their own
that open only for a host write, a COMMIT, a tile start or the reset. The unit
enables are registers in the control unit on the ungated clock, ORed with the
unit's reset copy, and reach a partition's gate through ``ctl_clk_en`` with no
logic other than that OR. They rise at least two cycles before the first
request, so the tree is running when work arrives.

The core clock enters at the south edge under the hub and runs north to the
root at the die centre on the spine, then along the spine to each partition's
clock pin in the middle of its spine edge. Skew across all core registers of
all levels, SRAM clock pins included, is held to 100 ps:

.. list-table::
   :header-rows: 1

   * - Share
     - Skew
   * - inside each partition
     - 40 ps
   * - top, balanced against each partition's insertion delay
     - 40 ps
   * - spread between corners
     - 20 ps
   * - total
     - 100 ps

The skew script checks the total on the routed design, and every level's
sign-off run checks its own share.

Floorplan
---------

The die is 453 um by 302 um (1.5:1). A horizontal spine of top logic, 40 um
tall, runs across the die at mid height and carries the crossbar.
The four banks stand above and below it, two on each side of the hub, with
their port edges on the spine, so every bank is the same distance from the
crossbar's centre. Points enter at the west end of the spine and features leave
at its east end.

.. code-block:: text

   +--------+-------------+--------------+--------------+
   | front  | u_bank0 R0  | u_encoder    | u_bank2 MY   |
   | end    | macros N    | pins S       | macros N     |
   | and    | pins S      |              | pins S       |
   | point  +==== spine: crossbar slices, issue register, clock root ====+
   | store  | u_bank1 MX  | drain,       | u_bank3 R180 |
   |        | pins N      | control, AHB | pins N       |
   |        | macros S    | clock entry  | macros S     |
   +--------+-------------+--------------+--------------+
    points in (west)        AHB, clocks, scan (south)    features out (east)

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Region
     - First size
     - Contents
   * - Front end
     - 71 x 290 um
     - input stage, quantizer, hash and pass 2 sequencer in a strip along the
       west edge, both point-store macros east of it in R0, each with a 10 um
       channel in front of its pins
   * - Bank
     - 135 x 136 um
     - five 256x128 macros in a row on the edge away from the spine, the
       directory at the hub end, a merge channel on the pin side of each
       feature macro, logic and all pins along the spine edge
   * - Spine
     - full width x 20 um
     - crossbar slices, shared buses, issue register, clock root, drain output
       stage at the east end
   * - Hub
     - about 86 x 136 um each side
     - encoder partition above the spine, drain, control, host interface and
       the clock, reset and test pins below
   * - Channels
     - at most 12 um
     - between the front end, the banks and the hub

No horizontal top signal can cross a partition, because M7 runs vertically and
M8 carries power. So every east-west bus runs in the spine and every
partition's pins face it. The bank copies are mirrored so that every port edge
lies on the spine and every directory and accumulator sits at the hub end.

The first sizes came from the estimated cell counts (18,000 for a bank,
23,000 for the encoder and 13,000 for the top). The first synthesis at the slow
corner gave 13,735 cells for a bank, 18,704 for the encoder at C = 8 (10,608 at
C = 2 and 13,288 at C = 4) and 23,257 for the top at C = 4, about 1,200 more at
C = 8. The top's count was taken before the hub, landing and port-stage
registers were added. The sizes are recomputed from the synthesis:

.. math::

   A_p = \frac{N_p \, a_{cell} + \sum A_{macro}}{U_p}, \qquad
   W_p = \frac{A_p}{H_p}

with :math:`N_p` the cell count of partition p, :math:`a_{cell}` the mean cell
area from synthesis (0.14 um\ :sup:`2` with scan as the first estimate),
:math:`A_{macro}` the macro areas with their halos, :math:`U_p` 0.54 for the
bank and 0.55 for the encoder, and :math:`H_p` the height set by the macro row
and the logic band (136 um). The die height is then
:math:`H = 2 H_{bank} + H_{spine}`, here 2 x 136 + 20 = 292 um, and the
width :math:`W = 1.5 H`, about 435 um. The front end and the hub take the width
that the banks and channels leave. The layout in use has banks of 133.65 x 130.68 um, an encoder of
81.0 x 130.68 um and a 40 um spine, which gives a die of 453.222 x 302.13 um
(1.5001:1). The spine was widened from the first 20 um because the crossbar's
buses overflowed it at placement. The floorplan notes give the derivation
and the runs that decided it.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so each crossing is one
register-to-register path of one 1.0 ns cycle. Budgets count from the mean
clock arrival at the registers. The cycle is shared as 600 ps for the top and
400 ps for the partition, whose share also holds the 30 ps setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part of the path
     - Top side (600 ps)
     - Partition side (400 ps)
   * - clock-to-output of the launching register
     - about 50 ps
     - about 50 ps
   * - wire and buffers, spine slice to pin (up to about 250 um)
     - about 375 ps
     -
   * - pin to port register (up to about 50 um)
     -
     - about 100 ps
   * - setup
     - about 20 ps
     - about 20 ps
   * - skew share
     - 40 ps
     - 40 ps
   * - margin
     - about 115 ps
     - about 190 ps

A partition input therefore gets an input delay of 600 ps and a partition
output an output delay of 600 ps, leaving 400 ps inside. ``ctl_clk_en`` and
``core_rst_n`` get 500 ps, because the root gate is clocked ahead of the
registers by the depth of the tree behind it.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals and power on M1 to M6, with their power pins on
horizontal M6 straps. The top routes signals up to M7. Because M6 and M8 both
run horizontally, the top places vertical M7 power straps over every partition,
at most about 30 um apart, crossing every M6 strap of the partition below. M8
and M9 form the top mesh. The package is modelled as bumps on a 50 um grid for
each rail, each a 16 um pad on the M9 straps, and these pads are the sources of
the IR analysis.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 2% for the top (from the bumps to every partition pin and top
cell) and 1% inside each partition (from its M6 pins). The SRAM loads for the
analysis are 3.0 mW per 256x128, 1.2 mW per 256x34, 2.5 mW per 64x256 and
3.5 mW per 2048x39, 76.8 mW in all. The IR sum script adds each partition's
worst drop to the top's drop at that partition's pins.

Cell mix and idle power
~~~~~~~~~~~~~~~~~~~~~~~

At most 25% of the cells may be SLVT. Synthesis may use all three threshold
flavours, reports the share of each after every run, and is held to the limit
there and at sign-off. Idle standard-cell power,
with clocks running and no tile in flight, must be at most 15% of full load.
In idle only the control unit, the input stage's port and wake flops, the host
interface and the clock tree up to the gates are clocked. We first estimated
that at about 5% of full load, but the idle power check measured 16.1% on the
placed netlists, mostly from about 840 flops clocked in idle, 529 of them in the
host interface. Its configuration copies now have gates of their own, and
with them release 2.1 measured 2.8% (run ``clean-9``). The sustained workload
marks a full-load window and an idle window for the power analysis.

Protocol models
---------------

The bank protocol was model-checked in Murphi before the bank RTL, at the
smallest sizes at which requests collide. ``make model`` runs both models with
four threads.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Model
     - Size
     - States
     - Run time
   * - message model
     - 2 banks, 2 credits each, 4 points per tile, 4 keys, 2 slots per bank,
       2 INSERT_DONE places, 8 beat places, tiles in a loop
     - 2.5 million
     - about 1 minute
   * - insert model
     - 1 bank, 4 slots, 5 keys on 3 home slots, 7 inserts, queue of 4
     - 3.5 million
     - 20 s to 1 minute

The message model (``bank_protocol.m``) has the crossbar, two banks and the
phase controller exchanging messages: inserts under credits, INSERT_DONE with
reserved room, mean reads, updates, DRAIN_NEXT with two in flight and four
beats, phase changes, abort and clear. A message that a state does not expect
is an error. It checks credit conservation, reserved response room, that no
insert or voxel is lost or duplicated, that every drained voxel carries the
merge of all its points, that the banks are empty at each tile start, and that
every tile returns to idle (no deadlock). It leaves out the bank internals
(an insert is one step), the four update macros (one update per point), the
2,049th-point abort, FLUSH and resets.

The insert model (``bank_insert.m``) runs one bank cycle by cycle: the
single-port directory with its read data valid for one cycle, coalesced
chaining with the lowest free slot, the occupancy vector, the registered slot
finder, the one-entry hand-off register and the accumulator's four stages
(read, capture, add into the held row, write). Three keys share one home slot,
and a fourth key's home is a slot that the chain takes. It checks one slot per
key, never two keys in a slot, that every voxel is reachable from its home
slot, that the count of each key equals its inserts, that answers leave in
insert order, and that work pending never waits more than three cycles. It
leaves out the sums (the count stands for them), the feature row zeroing, the
sweep, the drain and the clear.

What the models found:

* Pass 2 may not end on a stale ``sts_busy``. In the first message model the
  controller sampled the banks idle while the last update was still on its way
  and started the drain, and a voxel left without its last merge. Since then
  the controller waits until its last update has reached the bank (the quiet
  rule in the tile flow). Bench run ``small``,
  tile ``pass2_last_update``: the last point of a tile is the only point of its
  voxel, in the bank drained first.
* The accumulator needs its held-row bypass. An insert reads its row two
  cycles after the insert ahead of it, one cycle before that insert writes.
  Without the bypass, three points of one new voxel back to back lose a count.
  Bench run ``small``, tile ``voxel_back_to_back``: several points of one voxel in
  consecutive beats, into one bank.
* A lookup must wait for the link write of the insert before it. A variant
  that kept the link write in a register and let the next lookup go first put
  one key into two slots with the sequence A, B, B on one home slot, which is
  the case of finding DR-4. Bench run ``small``, tile ``chain_back_to_back``: two points of a
  new key back to back behind a home slot taken by another key.
* The mean read must travel with ``ctl_phase``. The first message model let a
  mean read overtake the PASS2 phase change. In the design the mean read takes
  more registers than the phase, so the model now sends them on one ordered
  path.

The models also showed what is not needed: the registered slot finder's result
is never stale when the directory uses it in pass 1, and the drain never sees
a response without its reserved room.

1.2 GHz grade
-------------

The 1.2 GHz grade has the function of the sources, STATUS.CLAMPED and the
repaired end of FLUSH_HOLD (Phase controller in :doc:`top`) included, with
``core_clk`` at 0.833 ns at SS. It is built from the sources with the grade's
RTL changes, as a second set of layouts beside the 1.0 GHz one, and the
testbench, which holds at any core period from 0.8 to 1.0 ns, judges it
unchanged. This section plans the grade from the timing of release 2.1's
layouts at the new period. Nothing of the grade is built yet.

The grade's limits are those of the 1.0 GHz levels with three changes:

=========================================  ===============  ===============
Limit                                      1.0 GHz          1.2 GHz grade
=========================================  ===============  ===============
``core_clk`` period, func mode             1.0 ns           0.833 ns
Longest ``set_max_delay`` of the top       1.0 ns           0.833 ns
SRAM loads for IR analysis, per macro      3.0, 1.2, 2.5    3.6, 1.44, 3.0
(256x128, 256x34, 64x256, 2048x39)         and 3.5 mW       and 4.2 mW
=========================================  ===============  ===============

Everything else stands: the top's port budgets in ps, the uncertainties, the
``hclk`` and shift clocks, the round trip, skew, idle power, IR, the SLVT
share, the layers, the outline and its area, spares, scan, coverage, mutants
and equivalence.

Where the paths are
~~~~~~~~~~~~~~~~~~~

We timed release 2.1's final layouts of all levels flat at 0.833 ns, with
sign-off's extraction and the grade's starting top constraints (run
``grade-1``, ``make grade-paths``). Only functional setup at SS fails. Hold,
the fast corner and the shift mode pass, and the crossings and the reset
port meet their 833 ps bounds. The failing endpoints fall into these
classes:

===============================  =======  =========  ========  ===========================================
Class                            Level    Endpoints  WNS, ps   What closes it
===============================  =======  =========  ========  ===========================================
quantizer                        top      126        -142.6    RTL retiming of the multiply, then
                                                               threshold flavour
encoder multiply and accumulate  encoder  418        -138.2    threshold flavour and sizing of the adder
                                                               chain, RTL rebalance of the sum split for
                                                               margin
bank merge                       bank     104        -124.6    RTL retiming of the bypass decision,
                                                               sizing, threshold flavour
ports                            top      206        -122.0    RTL retiming behind ``m_axis_vox_tready``,
                                                               hold fix of the point inputs redone
bank sweep divider               bank     372        -120.0    threshold flavour
reset                            top      21         -105.0    threshold flavour and sizing of the
                                                               ``core_rst`` copy's tree, or a parallel
                                                               copy at the same edge
front end queues                 top      84         -94.9     sizing and placement
encoder features                 encoder  28         -77.2     threshold flavour
host and control                 top      18         -73.3     synthesis of the sources
bank directory and queue         bank     32         -68.1     threshold flavour
crossbar hops                    top      90         -52.4     threshold flavour of the spine repeaters
SRAM output                      bank     632        -41.8     sizing of the directory read's fanout
drain                            top      12         -18.3     threshold flavour
scan inputs in func mode         bank     2          -8.2      the top's own scan budget (below)
===============================  =======  =========  ========  ===========================================

The worst paths are short chains of slow cells, not long wires. The encoder's
multiply-accumulate path is 20 full adders deep, 19 of its 29 cells LVT, and
the divider's is ten RVT full adders. From the kit's SS tables, LVT cells run
at about 0.78 of RVT's delay and SLVT at about 0.64. Turning every RVT and LVT
cell of a class's worst path into SLVT would gain about 296 ps on the divider,
155 ps on the encoder's sum, 124 ps on the quantizer and 116 ps on the merge.
That is an upper bound, since sizing and wire do not scale with it. The clock
costs the worst paths only 9 to 52 ps after the credit for reconvergence
pessimism, so useful skew can add little anywhere.

The SLVT limit leaves room. Even if every RVT and LVT cell on every failing
path became SLVT, the shares would be 12.5% in the bank, 16.6% in the encoder
and 13.4% at the top, against 25%:

=======  =======  ============  =====================  ==========
Level    Cells    SLVT          RVT and LVT on paths   If swapped
=======  =======  ============  =====================  ==========
bank     16,602   977 (5.9%)    1,102                  12.5%
encoder  21,461   1,196 (5.6%)  2,374                  16.6%
top      41,017   3,082 (7.5%)  2,413                  13.4%
=======  =======  ============  =====================  ==========

We start the grade's synthesis with the slow corner's target at 0.833 ns and
all three flavours allowed, so most of the swap happens there, and repair
after the tree finishes it. In release 2.1's layout the worst path of the
host and control class runs through the metal change's RVT spare cells. The
grade synthesizes that logic with the rest of the sources, so no spare cell
is on its paths.

Four classes need RTL changes, each of which keeps the number of pipeline
stages and so the behaviour at every functional port:

* The quantizer's worst paths run from its tile copy of the reciprocal
  (``u_quantizer.recip``) and the first stage's offset through the multiply
  into the second stage's registers (``s2_high``, ``s2_low``), 21 cells of
  which 10 are already SLVT. A swap and sizing alone leave them about 20 ps
  short. The product is split differently between the second stage and the
  key stage.
* The bank merge misses by 124.6 ps, and a swap of its worst path gains
  about 116 ps at best. The bypass decision (the held row's slot against the
  incoming update) is taken a stage earlier from the input register, so only
  a data select follows the SRAM read.
* The encoder's sum gains about 155 ps from a swap against a 138.2 ps miss,
  which sizing and wire would eat. The split between ``sum_low`` and
  ``sum_high`` moves toward the low half. The encoder's latency stays, since
  the drain's beat edges count it.
* The port paths from ``m_axis_vox_tready`` run through three hold buffers
  and about 215 ps of drain logic into flops clocked 84 ps early. With the
  port budget locked at 500 ps, 303 ps is left inside, 219 ps after the early
  clock, and the select tree to the 155 output bits and a mux must fit in
  about 73 ps of it. The output stage becomes two registers side by side with
  a pointer flop that picks the one that drives the port. ``tready`` then
  drives only the pointer and the refill of the register just emptied, which
  happens a cycle later, so beats still leave on consecutive edges.

Each RTL change is a patch of its own, applied to the sources, and names the
timing report that calls for it. The testbench then judges the patched grade
exactly as it judges the 1.0 GHz grade. The new registers join the scan
chains, so the grade's chain lengths differ from the 1.0 GHz top's and are
handed off with its netlist. The rule on port behaviour covers the functional
ports.

If a class cannot be closed, the ports set the grade's period. As they stand,
they need about 0.955 ns, because their slack grows one for one with the
period. The quantizer with a swap alone would need about 0.85 ns. We found no
class that the allowed fixes cannot close at 0.833 ns, but the ports and the
bank merge are the risks. Both are tried in a placed trial of the patched
partition and top before the grade's RTL is frozen, and the grade's flat
timing (``make grade-paths``) is run on them.

SRAM access
~~~~~~~~~~~

Every SRAM answers 218 ps after its clock (240 ps with the 10% derate of its
typical-only view) and wants its inputs 50 ps before it. A read that is used
in the same cycle then leaves 833 - 30 - 240 = 563 ps for the logic and wires
after the macro, less the capture flop's setup of 20 to 35 ps. Two reads
miss in ``grade-1``, both in the bank. The directory read into the insert
queue (608 endpoints over the four banks) has 17 cells after the macro and
misses by 41.8 ps, with one buffer driving a fanout of 39 (24.4 fF). The
merge's read of one feature macro into its own write data, the scatter-max,
misses by 12.9 ps, since it has 833 - 30 - 240 - 50 = 513 ps for the compare
and select. Both close by sizing and threshold flavour. No other SRAM path
fails, and a write from a register has 833 - 30 - 50 = 753 ps for the
launching flop's clock-to-output and the logic. These SRAM figures rest on
the macros' typical-only view and are estimates.

Ports
~~~~~

The top's port budgets stay in ps, so the share inside the die shrinks by
the whole 167 ps:

=============================================  =======  ==============  ===============
Ports                                          Outside  Inside, 1.0 ns  Inside, 0.833 ns
=============================================  =======  ==============  ===============
``s_axis_pts_*`` inputs, ``tready`` output     450 ps   520 ps          353 ps
``m_axis_vox_*`` outputs, ``tready`` input     500 ps   470 ps          303 ps
AHB and ``irq`` (on ``hclk``, 2.5 ns)          1000 ps  1425 ps         1425 ps
=============================================  =======  ==============  ===============

The point inputs miss by 43.7 ps because nine hold buffers, added against the
fast corner, take 272 ps at SS. Their port registers are moved to the mean
clock arrival of the front end, where the input's hold needs no more than a
few buffers, and the hold fix is run again. The AHB side does not move.

The scan inputs are timed in the func mode too, with 300 ps of the top's own
budget outside, and ``scan_in`` into a bank misses by 8.2 ps. In func mode
``scan_en`` is held at 0, so the path never carries data there, but it keeps a
bound. The grade's func constraints give the scan inputs and outputs 200 ps,
a budget of the project's own, and shift mode keeps its 10 ns. The bank's
share of that path is split as 510 ps outside and 293 ps inside (below).

Resets and the register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset's minimum (Ports in :doc:`interface`) is 2 x (8 + 10) = 36
``core_clk`` cycles at 0.833 ns, since nine cycles of 833 ps fall 3 ps short
of three ``hclk`` cycles. The register bus handshake keeps its edge rules,
which give four wait states for a register and eight for a weight word at
0.833 ns, and five or seven where an edge falls in the crossing window.

Round trip at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~

The round trip stays at six cycles on every bank (Mean-read round trip above),
since the bench times the drain's first beat, which counts it.
``MEAN_READ_LATENCY`` stays 6. At 1.0 ns the worst hop had 339.6 ps to spare
at SS in release 2.1, and every hop passes at 0.833 ns in ``grade-1``. The
tightest is the last, from the crossbar slice to the encoder's mean
registers, whose top side takes 436 ps. ``check-roundtrip`` runs on the
grade with its hops timed at 0.833 ns.

Crossings
~~~~~~~~~

Every crossing between ``core_clk`` and ``hclk`` and the reset port keep a
``set_max_delay`` of one core period, 833 ps. In release 2.1's layout the
longest, from the bridge's held address to ``hold_rdata[2]`` through the
metal change's read gates, took 825 ps, 7.9 ps inside the bound. In the grade
the read multiplexer comes from synthesis, and the bound is met by placement
of the holding registers next to the register file. The synchronizers, their
crossing window and the handshake's edge rules do not depend on the period
(Register bus in :doc:`interface`).

Partition port budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 ns every partition port had 600 ps outside and 400 ps inside. At
0.833 ns there are 803 ps after the setup uncertainty, and ``grade-1``
measured both sides of the worst path through every port group of release
2.1's layouts. We split each interface again from those sides. Each side gets at least its
measured part, and the rest is shared in round figures:

===============================================  =========  ===========  =======  ========
Interface                                        Measured   Measured     Outside  Inside
                                                 outside    inside       budget   budget
===============================================  =========  ===========  =======  ========
bank control, status, requests, responses,       202 ps     245 ps       450 ps   353 ps
mean read inputs
bank mean read outputs                           363 ps     158 ps       500 ps   303 ps
bank root gate (``ctl_clk_en``, ``core_rst_n``)  170 ps     422 ps       353 ps   450 ps
encoder control, status, tile configuration      216 ps     224 ps       450 ps   353 ps
encoder points and means                         436 ps     215 ps       500 ps   303 ps
encoder feature updates                          650 ps     173 ps       620 ps   183 ps
encoder weight window input                      179 ps     367 ps       400 ps   403 ps
encoder weight window output                     150 ps     203 ps       450 ps   353 ps
bank scan inputs, func mode                      600 ps     209 ps       510 ps   293 ps
===============================================  =========  ===========  =======  ========

The root gate's inside figure is the one from the bank's own sign-off session
(421.8 ps), which the flat session reads 20 ps lower. Most of it is the clock
tree behind the gate, which is clocked 238 ps ahead of the registers' mean,
and that does not shrink with the period. The encoder's feature updates are
the tight interface: 650 ps outside and 173 ps inside add up to 823 ps, and
only the reconvergence credit of the flat path let them pass. Their outside
share must come down by about 30 ps before the budget above holds, and the
budget leaves 10 ps, where 1.0 ns kept 40 ps of skew share on each side. The
encoder's update output registers move to its pin edge, which shortens the
outside share without moving the hub register, whose other paths (the
crossbar hops and the front end's insert queue) already miss. The scan inputs' outside share holds the top's own
300 ps, which the grade's func constraints lower to 200 ps (Ports above). The
grade's partition constraints are files of their own,
by mode, since the 1.0 GHz ones state a 1,000 ps period and 1,000 ps crossings.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The skew budget of 100 ps does not scale with the period and stays as it is.
The trees of release 2.1 spread 24.4 ps at SS and 28.8 ps across corners. The
root gate's early clock, needed to open the partition's tree in time, takes a
fixed part of the gate path and is budgeted above.

IR drop and idle power
~~~~~~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, and leakage does not. Release 2.1's
standard cells drew 45.891 mW at full load, 0.158 mW of it leakage, and the
SRAM loads of the IR analysis grow by 1.2 in the grade's limits. Taking the
whole of each level's drop as dynamic gives an upper bound at 1.2 GHz of
1.2 times release 2.1's drops:

==================  ================  ==========================  =======
Rail drop           Release 2.1       1.2 GHz grade, bound        Limit
==================  ================  ==========================  =======
top                 0.57% / 0.47%     0.68% / 0.56%               2%
bank                0.44% / 0.46%     0.53% / 0.55%               1%
encoder             0.18% / 0.18%     0.22% / 0.22%               1%
summed              1.01% / 0.93%     1.21% / 1.12%               3%
==================  ================  ==========================  =======

These are estimates until the grade's own IR runs exist. The swap to SLVT
raises leakage, which the bound leaves out, but leakage was 0.3% of full
load. The grid is kept as it is. Idle power is mostly the clock tree ahead of the
gates and the ungated registers, which also scale with the clock. With the
leakage held, idle goes from 1.302 mW to about 1.53 mW and full load from
45.891 to about 55.0 mW, 2.8% again against the limit of 15%. The grade's
workload run measures both.

Building both grades
~~~~~~~~~~~~~~~~~~~~

One checkout builds both grades, each in a build folder of its own, so that
a run of one never touches the other's results:

* ``make signoff`` builds the 1.0 GHz levels in ``build/`` as now.
* ``make signoff GRADE=1200`` builds the grade in ``build/grade-1200/``. The
  grade's RTL patches (``grade/1200/*.patch``) are applied to a copy of the
  sources. Synthesis and the flow read the grade's constraints
  (``constraints/LEVEL_1200*.sdc``), and the flow's settings take the grade
  from one variable, so the scripts stay shared. The sign-off configurations
  are ``signoff/LEVEL_1200.toml``, each including the grade's locked limits.
* The grade's top keeps the 1.0 GHz top's outline, pins and pin order, so
  the SoC can take either grade in the same place. Its configuration shows
  this with a frozen table started from the 1.0 GHz top's final layout, the
  timing ECO stage's. That DEF comes from the 1.0 GHz build, so
  ``make signoff GRADE=1200`` depends on that stage:

  .. code-block:: toml

     [frozen]
     start = "build/flow/results/asap7/porgy_vfe/eco/6_final.def"
     keep = ["ports", "pins", "pin_order", "outline"]
     reason = "the 1.2 GHz grade drops into the 1.0 GHz grade's place in the SoC"

  The partitions may change inside that outline where a report shows the
  need.

The grade's starting top constraints are in the repository already, for the
timing of ``grade-1``. Its partition constraints, flow settings, patches and
sign-off configurations are not.
