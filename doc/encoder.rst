Encoder partition
=================

The encoder ``vfe_encoder`` turns every pass 2 point into 32 INT16 channel values and sends
them to the point's voxel as four feature updates. A point and the mean of its voxel arrive
on separate ports, the point first. The point waits in a delay line until its mean arrives,
the feature builder forms seven INT8 features from the two, and C lanes (C =
CHANNELS_PER_CYCLE, 8 in the package, or 2 or 4) compute C channels a cycle from weights
that the weight store streams out of its two 64x256 macros. A point therefore occupies the lanes for 32/C cycles,
which is also the shortest spacing of points that the encoder accepts.

.. list-table:: Modules
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Job
   * - ``vfe_encoder``
     - root clock gate, reset register, input registers, point delay line, step tags,
       update gather and status
   * - ``vfe_encoder_features``
     - feature builder, two stages
   * - ``vfe_encoder_weights``
     - weight macros, point sequencer, bias load, capture registers, host word port
   * - ``vfe_encoder_lane``
     - one channel lane (instantiated C times): products, sum with bias, ReLU, shift and
       clamp

Clocking and reset
------------------

One ``vfe_clock_gate`` sits at ``core_clk`` with enable ``ctl_clk_en | ~core_rst_n`` and
clocks every flop of the partition, the reset register and the two macros included. The
reset register takes ``~core_rst_n`` and drives the synchronous reset of all other flops, so
the partition leaves reset one edge after ``core_rst_n`` rises at its pin. Every input is
registered before any logic, and every output comes straight from a register. The weight
port's address and data registers load only with ``wgt_req``, so they hold the request for the
whole access.

Pipeline
--------

Edges are counted from the top's issue register (edge 0), with MEAN_READ_LATENCY = 6 and a
point whose sequence step t runs from 0 to 32/C - 1.

.. list-table:: Pass 2 pipeline
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Point side
     - Weight side
   * - 1
     - ``pnt_`` input register (delay stage 0)
     -
   * - 2 to 5
     - delay stages 1 to 4
     - stage 4 starts the sequencer
   * - 6
     - ``mean_`` input register, delay stage 5
     - macro inputs for step 0 (row address, chip enables)
   * - 7
     - raw features x, y, z, intensity and the three mean offsets
     - macro read
   * - 8
     - feature register (held for the whole point)
     - capture register, step 0 weights
   * - 8 + t
     -
     - capture register, step t weights
   * - 9 + t
     - products and bias of step t
     -
   * - 10 + t
     - two partial sums
     -
   * - 11 + t
     - accumulator
     -
   * - 12 + t
     - ReLU, shift and clamp written into the update register
     -

The update of macro m (channels 8m to 8m + 7) is complete after step (m + 1) * 8/C - 1, so
``upd_valid`` is high after edge 11 + (m + 1) * 8/C, and the next register takes it one edge
later. With C = 8 the four updates of a point leave after edges 12 to 15 (as seen in the
bench's workload run), with C = 4 after 13, 15, 17 and 19, and with C = 2 after 15, 19, 23
and 27. In general the delay line and the start of the sequencer follow MEAN_READ_LATENCY,
which must be at least 2, and all figures above move with it.

The stages are cut for 1.0 GHz at the slow corner. The feature register feeds C x 7 signed
8x8 multipliers, each in one stage, with no selection of the weight bytes in front of it at
C = 8, and a 2:1 (C = 4) or 4:1 (C = 2) selection otherwise. The eight terms of a channel
(seven products and the bias) are added in two stages, four and four, then the two partial
sums. The largest magnitude of a sum is 7 x 2^14 + 2^15, so 19 bits hold it exactly and no
overflow is possible. ReLU, the right shift by OUT_SHIFT (0 to 31) and the clamp to 32,767
take the last stage.

Feature builder
---------------

Feature i is ``v_i >>> s_i`` clamped to [-128, 127], with ``s_i`` the field [4i+3:4i] of the
tile's FEAT_SHIFT. The first stage forms the features of x, y, z and intensity and the three
17-bit offsets x - Mx, y - My, z - Mz. The second stage shifts and clamps the offsets and
loads all seven into the feature register together with the point's bank and slot. Any clamp
sets ``sts_overflow``.

Weight store
------------

Weight set S uses rows 8S to 8S + 7 of both macros (W0, W1). Row 8S + k holds the weights of
channels 8k to 8k + 3 in W0 and 8k + 4 to 8k + 7 in W1, 56 bits per channel with the weight of
feature i in byte i. W0 rows 8S + 4 and 8S + 5 hold the 32 INT16 biases.

At ``ctl_start`` in PASS2 the store reads the two bias rows of the tile's WEIGHT_SET into 32
bias registers, and ``sts_done`` pulses five cycles after the start is registered. After that
each point reads only weight rows. A step reads a row when it begins a new group of four
channels, and the lanes take their bytes from the capture registers, which hold the last row
read from each macro:

.. list-table:: Weight reads per point
   :header-rows: 1
   :widths: 10 45 45

   * - C
     - Reads
     - Lane selection
   * - 8
     - both macros, row 8S + t, every step
     - fixed
   * - 4
     - W0 in even steps, W1 in odd steps, row 8S + t/2
     - W0 or W1 by the step
   * - 2
     - one macro every other step, W0 at t mod 4 = 0, W1 at t mod 4 = 2
     - channel pair 0-1 or 2-3 of the last row read

The macros are single port and their read data is valid only in the cycle after the read, so
the capture registers load exactly then and nowhere else.

Every selection by a variable index (the word of a row, a lane's weights and bias, and a
lane's place in the update) is written as a loop of compares against constant slices. A
variable part-select was read differently by one of the tools, which then wrote and read
only word 0 of a row, so we avoid them here.

Host word port
--------------

``wgt_addr`` is {macro, row[5:0], word[2:0]}. A read takes the row into the capture register
of its macro and returns word w (row bits [32w+31:32w]) with ``wgt_ack`` five cycles after
``wgt_req`` is registered. A write does the same read, then writes the row back with word w
replaced, since the macro has no write mask, and acknowledges in the cycle the write is put on
the macro pins. The next request cannot reach the macro before that write. The port is meant
for IDLE only. Bias load and point reads take the macros first, and a port read waits for a
free cycle, but the port's write-back is not held off, so a port access that overlaps pass 2
would corrupt both. The host interface prevents this by answering weight accesses outside
IDLE with ERROR.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - ``sts_busy``
     - register of the OR of every valid bit from the ``pnt_`` input register to ``upd_valid``,
       the bias load included. It rises one cycle after a point is registered and falls one
       cycle after the last ``upd_valid``.
   * - ``sts_done``
     - one cycle, when the second bias row has been stored
   * - ``sts_overflow``
     - cleared by the PASS2 start, set by any feature or output clamp of the pass

Size
----

The first synthesis at the slow corner (all three threshold flavours, macros left out,
before scan and layout) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - C
     - Cells
     - Registers
   * - 2
     - 10,608
     - 2,347
   * - 4
     - 13,288
     - 2,707
   * - 8
     - 18,704
     - 3,433

Each lane adds about 1,350 cells. At C = 8 the partition is about 19% under the 23,000 cells
of the requirements' estimate.
