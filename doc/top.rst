Top level
=========

The top level ``porgy_vfe`` holds everything that is not a bank or the encoder: the
front end (input stage, quantizer, insert queue and response buffer), the point store,
the pass 2 sequencer with the issue register, the crossbar, the drain, the phase controller
and the host interface. It runs on ``core_clk`` except for the AHB side of the host
interface. Each top unit sits behind its own clock gate. Only the reset pipeline, the phase
controller, the input stage's port valid, offered and wake flops and the host interface run
on the ungated clock, and the host interface gates its three configuration copies itself.

.. list-table:: Units and their clocks
   :header-rows: 1
   :widths: 22 22 56

   * - Module
     - Clock
     - Job
   * - ``vfe_input``
     - front, port valid and wake flops ungated
     - AXI4-Stream slave, stage 0 capture, point index, tready, drop after abort or during
       FLUSH
   * - ``vfe_quantizer``
     - front
     - origin offset, reciprocal multiply, clamp, 24-bit key
   * - ``vfe_insert_queue``
     - front
     - eight-entry queue, hash, credits, response reservations, insert bus register
   * - ``vfe_response_buffer``
     - front
     - landing registers for four banks, 16-entry packed buffer, point store writes
   * - ``vfe_point_store``
     - store
     - two 2048x39 macros with registered pins
   * - ``vfe_pass2_seq``
     - store
     - point store reads every POINT_PERIOD cycles, issue register
   * - ``vfe_xbar``, ``vfe_xbar_slice``
     - crossbar
     - hub register for inserts and updates, one slice of port registers per bank, mean OR
       into the encoder
   * - ``vfe_drain``
     - drain
     - DRAIN_NEXT requests, landing registers, 12-beat buffer, send register, port stage
       with skid register, voxel count
   * - ``vfe_control``
     - ungated
     - phases, partition control ports, clock gate enables, weight access forwarding

Front end
---------

Every bit of the point port goes straight into a flop, tvalid and tready on the ungated
clock and the data and TLAST on the front end clock. The beat is qualified in the next
cycle, then inserted with its point index or dropped, and the point moves on through a
pipeline that never stalls. Flow control is done once, at the input: ``vfe_input`` counts
the points that have been taken and not yet left the insert queue, and raises tready for
the next cycle only if one more point still fits in the queue, assuming that a point is
taken in every cycle in which tready is high. The queue therefore never overflows, and the
stall path from the banks back to the port is cut by registers.

.. list-table:: Front end pipeline
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Contents
   * - stage 0
     - x, y, z, intensity and TLAST as captured from the port. The point index is the count
       of points inserted
   * - stage 1
     - 17-bit offsets d = p - O for the three axes
   * - stage 2
     - for each axis, d times the low byte and d times the high byte of the reciprocal (two
       17x8 products)
   * - stage 3
     - the products added into bits [32:8] of d times R, clamped to 0..255, and the key
   * - insert queue
     - eight entries; the bank and home slot are computed from the head entry's key
   * - insert bus
     - valid, bank and the 99 request bits, to the crossbar's hub register

The tile configuration is copied into registers inside the quantizer, so the long wires from
the host interface do not end in the multipliers. A point reaches the insert bus five cycles
after its handshake. It is counted in flight from the edge after its handshake to the edge
after it leaves the queue. At one point per cycle five points are counted, six with the one
that tready may still let in, within the capacity of eight, so the front end takes a point
in every cycle while the banks keep up.

An insert is sent only with a credit of its bank (``BANK_QUEUE_DEPTH`` per bank, reset at
the start of every tile) and with a free entry in the response buffer, which stays
reserved until the response has been written to the point store. A credit or entry that
comes back can be spent in the same cycle, which pays for the hub register. The credit loop
of a bank is then eight cycles, and four credits carry one insert every two cycles. The x
and y coordinates are written to point store macro A from the insert bus, while z,
intensity, bank and slot go to macro B when the response comes back. This keeps the
buffered response at 45 bits.

Response buffer and point store
-------------------------------

INSERT_DONE responses cannot be held back and all four banks can answer in the same cycle.
Each slice's response goes first into a landing register of its own, and the landed
responses are then packed into the 16-entry buffer in bank order in the next cycle. The
buffer writes one entry per cycle into the point store. Because the insert queue holds at
most 16 requests in flight, the buffer never overflows.

.. list-table:: Buffers and reservations
   :header-rows: 1
   :widths: 30 14 56

   * - Buffer
     - Entries
     - Reservation rule
   * - insert queue
     - 8
     - tready only when points in flight plus one fit
   * - bank input queue
     - 4 per bank
     - one credit per INSERT or DRAIN_NEXT, returned by ``req_credit``
   * - insert response buffer
     - 16
     - one entry reserved per insert, freed when written to the point store
   * - drain beat buffer
     - 12
     - four beats reserved per DRAIN_NEXT, one freed per beat that moves to the send
       register, four freed by a DRAIN_EMPTY

Every macro pin of the point store is driven by a register. A pass 2 read captures the
address in the pin registers, the macro in the next cycle, and the read data is captured in
the cycle after that, which is the only cycle in which it is valid.

Pass 2 and the mean read
------------------------

Pass 2 starts when the encoder reports that its biases are loaded. The sequencer then reads
the points in index order, one every POINT_PERIOD (32/C) cycles, and loads each record into
the issue register at the hub. From there the record goes straight to the encoder's ``pnt_``
inputs, and the mean read goes through the slice of the point's bank.

.. list-table:: Mean read round trip (the same for every bank)
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Module
   * - 0
     - issue register
     - ``vfe_pass2_seq``
   * - 1
     - slice request register (``mrd_valid``, ``mrd_slot``)
     - ``vfe_xbar_slice``
   * - 2
     - bank input port register
     - ``vfe_bank``
   * - 3
     - accumulator macro address
     - ``vfe_bank``
   * - 4
     - bank output port register (``mrd_rvalid``, ``mrd_mean``)
     - ``vfe_bank``
   * - 5
     - slice response register
     - ``vfe_xbar_slice``
   * - 6
     - encoder mean input register
     - ``vfe_encoder``

The slice's mean register is zero whenever no mean arrives, so the four slices are simply
ORed into the encoder's ``mean_`` inputs. The mean read does not pass the hub register.
Updates from the encoder go through the hub register and then the request register of their
bank's slice as UPDATE, without credits.

Pass 2 ends when every point has been issued, the encoder has reported done, and for 15
cycles in a row the encoder has not been busy and no update has been seen on the encoder's
outputs, in the hub register or in a slice request register. The 15 cycles cover the
encoder's delay line of MEAN_READ_LATENCY cycles and the registers between the encoder's
busy flag and the controller.

Crossbar
--------

The hub register in the middle of the spine merges the insert bus and the update bus,
which never share a phase, into one request (kind, address and 128 data bits) and decodes
the bank into one valid per slice. The update valid selects the bus, because it comes from
the encoder's pins right above.

Each slice registers every port of its bank on the top side: one request register fed by the
hub register and the drain request register (never active in the same phase), the mean read
request from the issue register, the credit, the response (valid, kind, 128 data bits, key
and last) and the mean. The request's address and data load only with a hub request, since
a bank ignores them for DRAIN_NEXT. The response fields are taken at every edge, without an
enable or a reset, and only the valid qualifies them. Every path along the spine therefore
runs from one register to another, with at most a bank decode or a four-way OR in between.

Drain
-----

The drain asks banks 0 to 3 in turn for their voxels. It sends a DRAIN_NEXT to the bank
being drained whenever the bank has a credit and the beat buffer has four beats that are
neither buffered nor reserved. Each request reserves four beats, so up to three requests
are in flight. Each slice response lands in a register of its own in the drain, so the
four-way selection starts from a register. Landed beats go into the 12-beat buffer, or
straight into the send register when the buffer is empty. A voxel key is kept once per
voxel in a small key queue and travels with the voxel's first beat.

The send register feeds the port stage at the east edge: the output register on
``m_axis_vox`` and a skid register. ``m_axis_vox_tready`` only chooses between holding the
output register and loading it, and everything behind works from the skid valid, which is a
register. A beat leaves the send register whenever the skid register is empty. TLAST has a
flop of its own with a reset, loaded only with a beat, and ``tvalid`` is the output valid
ANDed with the inverse of the port stage's reset copy.

A DRAIN_EMPTY from the bank being drained moves the drain to the next bank. Requests still in
flight to the previous bank come back as DRAIN_EMPTY and only release their reservation.
The drain is done after bank 3 has answered DRAIN_EMPTY, no request is in flight and the
buffer, send, skid and output registers are empty. It counts a voxel when its last beat
enters the port stage, for LAST_VOXELS.

Counted from the edge that loads the drain request register, the first beat reaches the
slice response register at edge 7, the landing register at 8, the send register at 9 and
the output register at 10. A beat frees its reservation as it enters the send register, and
a request may use that room in the same cycle. A voxel then holds its four beats for 9, 10,
11 and 12 cycles, 42 beat-cycles against the 48 that 12 beats give in four cycles, so the
drain sends one voxel every four cycles while ``m_axis_vox_tready`` stays high. Because a
reservation ends at the send register, a stalled consumer leaves up to three beats in the
send, skid and output registers on top of the 12 in the buffer. In the bench's workload run
the drain takes 2,998 cycles for 734 voxels, including the start of each bank.

Phase controller
----------------

The controller is a state machine on the ungated clock. Its states map onto the phase codes
as follows.

.. list-table:: Controller states
   :header-rows: 1
   :widths: 14 12 74

   * - State
     - Phase
     - Leaves when
   * - BOOT
     - CLEAR
     - eight cycles after the core reset, so that the partitions' own reset registers have
       been released
   * - CLEAR
     - CLEAR
     - every bank has reported done and, after an abort, TLAST has been taken
   * - ABORT_SET
     - IDLE
     - STATUS.ABORT reads back set
   * - IDLE
     - IDLE
     - RUN = 1 and ABORT = 0, with FLUSH = 1 (to FLUSH), or with a beat waiting (to PASS1)
   * - FLUSH
     - IDLE
     - TLAST has been taken
   * - FLUSH_HOLD
     - IDLE
     - CTRL.FLUSH reads back clear, or its first cycle has passed
   * - PASS1
     - PASS1
     - TLAST taken, queue empty and every response written (to SWEEP), or an abort
   * - ABORT
     - PASS1
     - queue empty and every insert response back
   * - SWEEP
     - SWEEP
     - every bank has reported done
   * - PASS2
     - PASS2
     - see Pass 2
   * - DRAIN
     - DRAIN
     - the drain is done

Every output of the controller is a register whose input is computed from the next state,
so a unit sees a command in the cycle after the state changes. The partition ports
(``ctl_clk_en``, ``ctl_phase``, ``ctl_start``, ``core_rst_n``) have one register for each
partition, so that each can be placed next to its partition's pins. ``ctl_start`` is only
sent to the banks for SWEEP and CLEAR, and to the encoder for PASS2.

.. list-table:: Clock enables
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Open in
   * - front end
     - FLUSH, PASS1, ABORT, and CLEAR after an abort until TLAST has been taken
   * - point store and pass 2
     - PASS1 to PASS2
   * - crossbar
     - PASS1, ABORT, PASS2, DRAIN
   * - drain
     - DRAIN
   * - banks (``ctl_clk_en``)
     - every state except IDLE, FLUSH, FLUSH_HOLD and ABORT_SET, then eight more cycles
       and while any bank is busy
   * - encoder (``ctl_clk_en``)
     - BOOT, SWEEP and PASS2, during a weight access, then eight more cycles and while
       the encoder is busy

Each top gate's enable is the controller's register ORed with its unit's reset copy. The
encoder's gate opens at the start of SWEEP, long before its ``ctl_start`` in PASS2, and the
banks' gates are open from the start of the tile.

Tile start and tready
^^^^^^^^^^^^^^^^^^^^^

``s_axis_pts_tready`` is a register in the input stage ANDed with the inverse of the
stage's reset copy. The register is only set when the controller allows points (PASS1 with
RUN, or dropping) and, in PASS1, when the insert queue has room. TLAST from the pin reaches
it through one gate, so it is cleared at the edge that takes TLAST and a beat of the next
tile is never taken by mistake. TLAST high with tready but without tvalid costs one cycle
of tready.

The controller's take signal follows RUN a cycle late, and tready a cycle after that, so a
beat can still be taken after RUN has fallen. The input stage therefore keeps the take
signal that set tready beside it and passes it down with the captured beat, and a beat
that was offered for taking is inserted even if RUN has fallen since.

In IDLE the front end clock is off. The wake flop, on the ungated clock, is set from the
captured tvalid and tready when a beat waits with tready low. The timeline of a tile start,
counted in edges from the first one that captures tvalid, is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - tvalid captured with tready low
   * - 1
     - wake flop set
   * - 2
     - controller enters PASS1, opens the front end, store, crossbar and bank gates, pulses
       ``tile_start`` and ``tile_init``
   * - 3
     - first front end edge, tile state cleared. The host interface has copied the tile set
   * - 4
     - second front end edge, tready register set
   * - 5
     - first point taken

A tile start therefore costs five cycles. A beat that already waits when a drain ends has
set the wake flop during the drain, so the controller leaves IDLE after one cycle.

Weight accesses are forwarded to the encoder two cycles after the host interface asks,
once the encoder's gate has opened, and a tile does not start while one is in progress.

Abort
^^^^^

A tile aborts when an INSERT_DONE comes back with its overflow bit, when a bank reports
``sts_overflow``, or when a 2,049th point is offered. The 2,049th point is taken and
dropped by the input stage itself. From then on:

1. If TLAST has not yet been taken, every beat up to and including TLAST is taken and
   dropped. If it has, nothing more is taken.
2. The insert queue is emptied without sending, and the controller waits until every
   insert in flight has come back.
3. CLEAR runs in every bank.
4. When CLEAR is done and TLAST has been taken, ``set_abort`` is pulsed. The controller
   waits in ABORT_SET until STATUS.ABORT reads back set, so that a waiting beat cannot
   start a tile in between. tready stays low until firmware clears ABORT.

No voxel of an aborted tile leaves, and TILE_COUNT already counts it.

FLUSH
^^^^^

With RUN = 1 and ABORT = 0 in IDLE, CTRL.FLUSH opens the front end, which takes and drops
beats up to and including the next TLAST. The controller then pulses ``flush_clear`` in
the first cycle of FLUSH_HOLD and goes back to IDLE after the second at the latest. A CTRL
write in the cycle of the clear wins (:doc:`host`, Register file), so FLUSH can still be
set, and IDLE then takes it as a new flush. FLUSH_HOLD does not wait for the bit to fall,
because the clear comes only once and the engine would stop with a point waiting. No tile
starts while FLUSH is set.

Reset
^^^^^

``core_rst_n`` goes through ``vfe_reset_sync`` and a third plain flop. That flop feeds
``core_rst`` and one copy for each top unit (control, input stage, front end, store,
crossbar, each slice, drain and port stage), all on the ungated clock and all switching at
the same edge, two edges after ``core_rst_n`` falls and four after it rises. Each copy can
then be placed with its unit, and no single flop drives the resets of the whole die. A
unit uses only its own copy, as its synchronous reset and in its clock gate enable. tready
uses the input stage's copy, ``m_axis_vox_tvalid`` the port stage's, and the host interface
``core_rst``. The partitions get ``core_rst_n`` from a register in the controller, reset by
the controller's copy. After the reset ends the controller runs BOOT and CLEAR, and RUN is
0, so nothing is taken until firmware sets RUN.

Registers whose contents a valid qualifies have no reset: the port capture of the point
data and TLAST, the quantizer's data stages, the insert queue and response buffer entries,
the hub and slice request and response fields, and the drain's landing, buffer, send, skid
and output data. The captured tvalid has none either, because it counts only with the
captured tready, which is reset. Apart from the reset pipeline itself, every other flop
is reset.
