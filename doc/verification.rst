Verification
============

The top-level testbench ``porgy_vfe_tb`` (``tb/porgy_vfe_tb.sv``) drives Porgy-VFE only
through its ports and checks everything it sees there against the interface specification
(:doc:`interface`) and the reference model's cases (:doc:`verification_data`). It was
written from the specification, without reading the RTL. The design stands once, as
``dut``. Nothing in the bench reaches inside it, overrides a parameter or writes a file.

The simulator builds it from the project's root and runs it once per run below, with
``+period_ns=1`` added:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 --top-module porgy_vfe_tb \
       rtl/vfe_pkg.sv rtl/*.sv rtl/models/*.sv tb/*.sv
   obj_dir/Vporgy_vfe_tb +test=small +case=small +gaps=30 +stall=30 +seed=1 +period_ns=1

A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that
starts with ``BENCH FAIL``, with the time and what differed, and the run goes on so that
one fault does not hide the next. The same sources also run in the team's four-state
simulator.

How the bench works
-------------------

``core_clk`` takes its period from ``+period_ns``. ``hclk`` runs at 2.5 ns from a start
offset of 0.731 ns, so its edges drift against the core edges and every phase between
the two clocks is met in a long run. Inputs change 10% of a period after an edge, and
outputs are sampled 10% of a period before the next one (0.25 ns and 0.15 ns on ``hclk``).

The bench is built from these parts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Job
   * - stream engine
     - One process on ``core_clk``. It offers the points of the run's tiles from
       ``pts.hex``, optionally with random gaps between beats (``+gaps=PCT``), drives
       ``m_axis_vox_tready`` with random stalls (``+stall=PCT``), assembles voxels from
       four beats and compares each with ``exp.hex`` by key.
   * - AHB master
     - One server process that runs a list of pipelined transfers, so that bursts and
       back-to-back transfers are possible. ``ahb_hready`` is the slave's
       ``ahb_hreadyout``, as on a bus with this slave alone.
   * - firmware
     - A second server process for the longer sequences: power-up, configuration and
       COMMIT, the end-of-tile checks with W1C, and the recovery after a core reset.
   * - ``vfe_tb_ahb_check``
     - Slave response rules on every ``hclk`` cycle.
   * - ``vfe_tb_edge_check``
     - ``s_axis_pts_tready`` and ``m_axis_vox_tvalid`` change only at ``core_clk``
       edges.
   * - edge records
     - The time of every ``core_clk`` and ``hclk`` rising edge, as the clock processes
       make them, kept for the last 8,192 edges of each clock.

The two server processes are there for the simulator's sake. Every task call is expanded
in place, and with all firmware written out in each test the main process grew to a
quarter of a million lines of C++ that took over 20 minutes to compile. Through the
servers the bench builds in about 15 seconds.

A run can play the timed tiles of a second case once its own test is done
(``+timed=NAME``). They go one by one from idle, with the weight sets they use written
first. ``+test=timing`` plays a timing case on its own after power-up. The source's gaps
in a timed tile are drawn from a generator seeded by ``+timed_seed`` (the run's seed by
default) and the tile, so a tile plays the same way behind any test.

A run plays a list of tiles. Entry *s* of the list plays case tile ``order[s]``, so a
run can send a case tile more than once. The firmware writes the tile's configuration
and COMMIT before the source may offer the tile. In a serial run each tile is offered
after the previous one has been checked. In a streamed run the next tile is offered
right behind the current TLAST and waits at the source.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Subject
     - Rule checked
   * - voxels
     - Every voxel of a completed tile arrives exactly once, with its 32 channels equal to
       ``exp.hex``. TUSER is the key on all four beats and TLAST is set on the fourth
       only. No voxel arrives for an aborted tile, or with no tile draining.
   * - tile order
     - All voxels of a tile have left before the first point of the next tile is taken.
       After an aborted tile, no point is taken until firmware has written the W1C of
       ABORT.
   * - voxel beats
     - A stalled beat keeps ``tvalid`` and its data, key and TLAST until it is taken,
       except across a core reset. Outside a core reset TLAST is 0 in every cycle
       with no beat offered.
   * - ``tready``
     - Never high while ``CTRL.RUN`` is 0 (from a core reset until firmware writes RUN),
       while firmware has seen STATUS.ABORT and not yet cleared it, or from the second
       ``core_clk`` edge after ``core_rst_n`` falls until the reset ends. Low from the
       edge that takes TLAST until that tile has drained or its ABORT is cleared, and
       then in idle until the fourth edge after the first edge that samples ``tvalid``
       high, so never high in idle with no point offered.
   * - drain timing
     - For every timed tile, the bench counts ``core_clk`` edges from the one that takes
       TLAST and holds ``m_axis_vox_tready`` high from the tile's release to its last beat.
       Every beat with a fixed edge in ``edges.hex`` must be taken at exactly that edge
       and be of the bank given there (from its key). A beat offered before its edge, a
       beat taken later, and an edge with no beat where one is due all fail. The first
       four misses of a tile are printed, then their count, and with them the edges at
       which the tile's last eight points were taken.
   * - bus handshake
     - For every register or weight access that ends with OKAY, the hclk edge at which it
       completes is predicted from the recorded edges by rules 1 to 4 of the register bus
       (Interface, Register bus) and must match exactly. The rules are applied in this
       order: the request rises at H, or later where the previous access's acknowledge
       is still seen high; the core acknowledges at C + 2 (register) or C + 12 (weight
       word); the access completes at K + 3. Each run prints how many accesses were
       checked and left out, and fails if no register access was checked. Reads of
       CLAMPED_POINTS (0x018) are core accesses and are checked like every register.
   * - ``m_axis_vox_tvalid``
     - Low from the second ``core_clk`` edge after ``core_rst_n`` falls. A voxel cut by
       the reset is dropped by the bench, as the specification allows.
   * - edges
     - ``tready`` and ``m_axis_vox_tvalid`` change at a ``core_clk`` rising edge only.
       Any change at another time fails, and so does any difference between a sample
       20 ps after an edge and one 20 ps before the next.
   * - STATUS
     - DONE at the end of each tile, SATURATED as in ``tiles.hex``, ABORT for aborted
       tiles (then PHASE is IDLE and BUSY and DONE are 0), PHASE never above 5. CLAMPED
       set by every completed tile with clamped points and kept until a W1C write or a
       core reset.
   * - counters
     - TILE_COUNT equals the tiles taken since the last core reset, aborted tiles
       included. LAST_VOXELS is the voxel count of the last completed tile and is kept
       through an abort.
   * - CLAMPED_POINTS
     - Read with LAST_VOXELS after every completed tile of every run and equal to the
       tile's count in ``clamped.hex``. After an aborted tile, after a flush and after
       ``hresetn`` alone it holds the count of the last completed tile, and after every
       core reset it reads 0. A read acknowledged at the loading edge returns the count
       from before the load, and one acknowledged an edge later the new count (see
       below).
   * - ``irq``
     - Rises while DONE, ABORT or CLAMPED is set and enabled. Where the core edge of the
       change is known, exactly one change of ``irq`` must follow it within one
       ``core_clk`` cycle and three ``hclk`` cycles (Interrupt timing below).
   * - registers
     - Reset values, read-back of every staging register, COMMIT reading 0, reserved bits
       reading 0 on every read (bits 31 to 12 of CLAMPED_POINTS among them), writes to
       read-only registers ignored with OKAY, unmapped addresses reading 0 with OKAY
       (0x01C next to CLAMPED_POINTS among them), byte and halfword sizes acting on the
       whole word, INCR bursts with SEQ beats.
   * - weights
     - All 1,024 words written and read back in IDLE. During a tile, reads and writes end
       with ERROR and change nothing. The memory keeps its contents through every reset.
   * - AHB responses
     - ``hreadyout`` high during ``hresetn`` (from the first edge that samples it, since
       the reset is synchronous), no wait state or ERROR outside a data phase, ERROR
       exactly as the two-cycle response, no unknown ``hreadyout``, ``hresp``, ``irq``
       or read data. ``hrdata`` zero in every ``hclk`` cycle but the last one of a
       register or weight access, and during ``hresetn``. An unmapped address gets a
       zero-wait OKAY. Every transfer completes within 4,000 cycles.

Runs
----

The design review rows and the four review cases (1 to 4) listed below are described
after the table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 40 16

   * - Run
     - Plusargs
     - Covers
     - Review
   * - workload
     - ``+test=workload +case=workload``
     - Three 2,048-point tiles streamed with no input gap and no stall, then 4,000 idle
       cycles with the clocks running. Prints the figures below.
     - DR-5
   * - small
     - ``+test=small +case=small +gaps=30 +stall=30 +seed=1 +timed=timing``
     - The short tiles (one point, collisions, chains, one voxel back to back,
       negative coordinates, clamping, and a tile that ends with ten points of one
       bank 0 voxel, so that its merges are still in flight when pass 2 ends and the
       drain asks bank 0 first), and the seven clamping tiles (one axis and one end
       each, and the grid's corners), each from idle, with random gaps and stalls and
       both interrupts enabled. Then the case's most clamped tile is flushed from idle
       and played again. Then the 19 timed tiles of ``timing``, with their drain
       checked edge for edge, and the two reads aimed at the loading edge. Last, from a
       fresh power-up with the source's gaps and the sink's stalls off, the flush
       race: case tile 6, the longest, flushed from idle with tiles 15 and 0 behind it,
       sixteen times. Each time firmware writes RUN and FLUSH again so that the core
       acknowledges the write at one edge from T - 3 to T + 12, with T the edge that
       takes the flushed TLAST. Up to T + 2 both tiles behind must run. From T + 3
       exactly one is dropped whole, the first unless it has started by the write's
       edge. T + 2 to T + 4 must be hit exactly, and the run fails on an engine that
       takes no point for 3,000 cycles. Two plain flushes first give the start of the
       tile behind and the first edge at which CTRL reads FLUSH = 0 (T + 4). The
       timed tiles and the race ride on this run because the sign-off command takes
       at most twelve runs.
     - DR-3, DR-4, F-1
   * - full
     - ``+test=full +case=full``
     - The 1,000-voxel tile twice, streamed. The second copy only comes out right if the
       drain left every directory entry invalid. Then the tile once more with CTRL.RUN
       cleared for 150 cycles a third of the way into pass 1, while the source keeps
       offering: no point is taken and PHASE stays PASS1 while RUN is 0, and the tile
       then completes with every point taken before RUN fell.
     - DR-4, DR-5
   * - overflow
     - ``+test=overflow +case=overflow``
     - Overflow in mid-tile, the 2,049th point, and two aborts in a row, each followed by a
       normal tile offered during the clear. Then 2,048 clamped points, an overflow right
       behind them that must leave CLAMPED_POINTS at 2,048, and a tile with seven
       clamped points. ABORT interrupt enabled.
     - DR-3, DR-9
   * - overflow_late
     - ``+test=overflow +case=overflow_late``
     - Overflow at each of the last 16 points of a tile, each followed by an 8-point
       tile on the same voxels, which must not be touched.
     - DR-9
   * - config
     - ``+test=config +case=config``
     - Register map corners and the weight memory in IDLE, INCR bursts with BUSY beats,
       pipelined single transfers with IDLE cycles and unmapped addresses between them,
       and four rounds of eight back-to-back weight accesses (writes then reads,
       read after write of one word, two words of one row, alternating rows and
       macros), then three tiles with their own configuration and weight set. Staging writes and COMMIT in pass 2 only reach the
       next tile. Weight accesses in pass 2 get ERROR and change nothing.
     - DR-11
   * - commit_race
     - ``+test=commit_race +case=config``
     - Case 2.
     - DR-11
   * - abort_pair
     - ``+test=abort_pair +case=overflow``
     - Case 1, played twice: firmware first waits 600 cycles before clearing each ABORT,
       then clears at once with the interrupt enabled.
     - DR-3, DR-9
   * - reset_core
     - ``+test=reset_core +case=config +seed=2``
     - Case 3, then a core reset in the drain with a beat pending (the next tile is
       offered and RUN set during the clear), then one in pass 2. Register, weight and
       unmapped accesses during the reset, and a read and a write in the first ``hclk``
       cycle after it.
     - DR-1, DR-3
   * - reset_ahb
     - ``+test=reset_ahb +case=full``
     - ``hresetn`` alone, two cycles long, in each cycle of a register write and of a
       register read, while the 2,048-point tile runs.
     - DR-2, DR-8
   * - reset_both
     - ``+test=reset_both +case=small +seed=3``
     - Minimum lengths only (2 x (8 + n) ``core_clk`` cycles, 32 at 1.0 ns and 36 at 0.8 ns,
       and 2 ``hclk`` cycles), from power-up on.
       After the case's tiles, ``hresetn`` alone with CLAMPED_POINTS at 6, which it must
       keep, and a core reset alone, which must clear it. Six resets (core, bus, both)
       at random points of random tiles, then a core reset and both resets in each
       cycle of a register read and write. Three tiles to end.
     - DR-1, DR-2, DR-8
   * - reset_edge
     - ``+test=reset_edge +case=small +seed=4``
     - Case 4. Eight core resets whose falling edge lands at a random point of the
       ``core_clk`` cycle, four with ``tready`` high and four with a voxel beat pending.
       Then every tile of the case.
     - DR-1, DR-3

Review cases
~~~~~~~~~~~~

1. *Two aborts in a row.* The source streams both aborting tiles and the normal one
   behind them without a gap. After each abort, firmware reads STATUS (ABORT set, engine
   idle), checks that TILE_COUNT names the aborted tile and only then clears ABORT. The
   bench fails if the next tile's first point is taken before that write, or if
   ``tready`` is high while firmware has seen ABORT and not cleared it. Each aborted
   tile must set ABORT on its own, and the normal tile must come out complete.
2. *No tile on a half-written configuration.* The drain of tile 0 is held with
   ``m_axis_vox_tready`` low while tile 1's first point waits. Tile 1's origins are
   written into staging one at a time, with STATUS read between them to prove that the
   drain still holds, and then COMMIT. Tile 1 must use that whole set. Tile 2's set is
   then committed during tile 1, and while tile 1's drain is held again, two origins
   and one reciprocal are overwritten in staging without COMMIT. Tile 2 must use its
   committed set and not the staging values, which still read back.
3. *Core reset with the source in mid-tile.* The reset comes a third of the way into
   a 400-point tile. The source keeps offering the rest, and the next tile right behind
   it. No point may be taken until firmware writes RUN and FLUSH together. FLUSH must
   drop the rest of the tile up to and including its TLAST and then clear itself. The
   next tile must come through whole, and TILE_COUNT counts only it.
4. *No asynchronous change at reset.* ``vfe_tb_edge_check`` watches both handshake
   outputs in every run. ``reset_edge`` places the falling edge of ``core_rst_n`` at
   random fractions of the cycle while a point is being taken or a beat is waiting.

Flush and resets with a count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flushes and resets otherwise happen where CLAMPED_POINTS is still 0, so the small and
reset_both runs add cases where it is not. In the small run, firmware clears RUN, lets
the source offer the case's most clamped tile (9 clamped points, after a last tile
with 6), and writes RUN and FLUSH together. Once FLUSH has cleared itself, every point
of the tile must have been taken, TILE_COUNT, LAST_VOXELS and CLAMPED_POINTS must be
unchanged and STATUS idle without DONE. The same tile then runs normally and must load
9. In reset_both, ``hresetn`` is pulsed after the case's tiles, with CLAMPED_POINTS at 6,
and then the core alone is reset, after which the register must read 0.

Reads aimed at the loading edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CLAMPED_POINTS loads at the 11th edge after the edge that takes the last beat of a
timed tile of all four banks with 8 points or more. The bench aims one read so that
the core acknowledges it exactly at that edge and one so that it is acknowledged an
edge later. The two tiles for it are the last two of ``timing``, with 5 of 12 and 9 of
16 points clamped into edge voxels of their own, so that both are timed. After all
tiles of the case have been played once, the first is played again with a read at its
loading edge, which must return 9 from the tile before, and the second with a read one
edge later, which must return its own 9 rather than the 5 from before.

A read's acknowledge can only fall at core edge C + 2, where C is the first core edge
after an ``hclk`` edge. At 1.0 ns five core edges take exactly two ``hclk`` cycles, so
only two core edges in five can be reached, and other periods reach other shares. The
loading edge is moved onto a reachable one by choosing the edge at which the tile is
offered:

1. The first play of the tile gives the number of edges from the edge that samples its
   first point to the edge that takes its TLAST (the offer and TLAST edges are recorded
   by the stream engine).
2. The loading edge of the aimed play is predicted as the offer edge plus that number,
   plus the last beat's edge from ``edges.hex``, plus 11. The offer edge is the first
   core edge, four or more ahead, for which the predicted target (the loading edge, or
   one edge later) is reachable. The tile is released 0.05 periods after the edge
   before it, so the stream engine offers it at that edge.
3. Once TLAST is taken, the loading edge is computed again from the real TLAST edge.
   The request edge H is the first ``hclk`` edge after core edge target − 3. The target
   is reachable if the request is taken at core edge target − 2 and the acknowledge at
   one ``hclk`` edge, both with no edge in the crossing window (Register bus in
   :doc:`interface`). The read's address phase is then driven in the ``hclk`` cycle
   that ends at H − 1.
4. The read goes through the normal handshake check. It passes only if its address
   phase ended at H − 1, the check predicts the acknowledge at the target edge, the
   request was not held by the previous access, the access ends with OKAY and the
   value is as expected.

If the delay from offer to TLAST differs from the first play, or no ``hclk`` edge fits,
the run fails and says so. In the runs below the two reads were acknowledged at core
edges 26,676 and 27,101 of the small run, 11 and 12 edges after their tiles' last beats.

Design review rows
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Bench coverage
   * - DR-1
     - Resets in mid-tile and at the minimum length from random states (``reset_core``,
       ``reset_both``, ``reset_edge``), each followed by a tile checked against the
       model. The four-state reset simulation is one of the project's own checks.
   * - DR-2
     - A write with a pipelined read, and two reads, in the first cycle after each
       ``hresetn`` (``reset_ahb``). After both resets, an access in the first cycle
       gets ERROR because the core is still in reset (``reset_both``).
   * - DR-3
     - Every tile of ``small`` starts from idle. A tile is offered during the clear after
       a core reset (``reset_core``) and after every abort (``overflow``,
       ``abort_pair``). A point taken and a beat pending as the reset asserts
       (``reset_edge``).
   * - DR-4
     - Collisions on one home slot, chains and one voxel back to back (``small``), and
       banks near 256 slots (``full``).
   * - DR-5
     - ``cycles_per_point`` of ``workload``, and the 1,000-voxel drain of ``full``.
   * - DR-8
     - ``hresetn`` in each cycle of a write and a read. The written register must hold
       its old or its new value and no other register may change. A read in the first
       cycle after must return its own register, not the abandoned one.
       ``reset_both`` does the same with the core reset.
   * - DR-9
     - ``overflow_late``, and ``abort_pair`` with its overflow on the TLAST point.
   * - DR-11
     - ``config`` and ``commit_race``.
   * - C-1
     - Every completed tile of every run. The clamping tiles and the flush of
       ``small``, 2,048 clamped points and the overflow after them in ``overflow``,
       ``hresetn`` and the core reset of ``reset_both``, and the two aimed reads behind
       ``small``.
   * - DR-6, DR-7, DR-10, DR-12
     - Physical design. These are not for the bench.

Core accesses around a core reset are judged from the times at which ``core_rst_n``
falls and rises and the transfer's address phase and response. An access whose address
phase falls inside the reset must end with ERROR. An access that the reset hits in
flight may end with ERROR, or with OKAY and the value from before the reset. One that
ended before the reset must be OKAY. After the reset every staging register must read 0,
so a write from before the reset that lands late fails the run.

Interrupt timing
~~~~~~~~~~~~~~~~

The bench times ``irq`` after every change of its sources whose core edge it knows:
the sets of STATUS.DONE and STATUS.CLAMPED at the loading edge of a timed tile of all
four banks, and the W1C clears and INT_ENABLE writes at the edge that acknowledges the
write. Where that acknowledge can be either of two edges, because an edge falls in the
crossing window, the bound counts from the later one. Exactly one change of ``irq`` must
come after the edge and no later than one ``core_clk`` cycle and three ``hclk`` cycles
after it. Register writes are preceded by zero to two idle ``hclk`` cycles at random, so
that their acknowledges fall at every phase that the two clocks allow. The phase of a
change is the time of its core edge after the ``hclk`` edge before it, in bins of 100 ps,
and each run prints, for each cause, the number of phases at which it was timed, against
the number that the run's core edges reach. At 1.0 ns the clocks take five phases to
each other, and write acknowledges can only reach two of them. At 2.5/3 ns they keep
three, and at the other periods of the period check the runs reach up to 25 bins.

The clamping tiles of the timed run are then played again with only ABORT and CLAMPED
enabled, each release moved to a phase at which the set of STATUS.CLAMPED has not been
timed, until it has been timed at as many phases as the set of DONE.

Accesses left out of the bus check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules hold only for accesses that end with OKAY and meet no reset, and the
previous access's acknowledge must be known. The bench therefore leaves out exactly
these, and counts each kind in the run's log:

* every access that ends with ERROR,
* every access during which ``core_rst_n`` or ``hresetn`` is low, or whose address
  phase ends less than 40 ns (16 ``hclk`` cycles) after either changed,
* every access whose address phase ends less than 40 ns after a register or weight
  access that ended with ERROR or was cut by ``hresetn``, because that access's
  acknowledge has no fixed timing,
Unmapped addresses do not cross the clocks and are left to ``vfe_tb_ahb_check``. An
access in which an edge of the capturing clock falls in the crossing window of a change
is still judged. Each step of the handshake rules then gives an earliest and a latest
edge, and the access passes if it completes at an ``hclk`` edge between the two ends.
The run's log counts these accesses. With 1.0 ns and 2.5 ns from 0.731 ns the closest
edges of the two clocks are 0.231 ns apart, so none arises at the sign-off period.

Figures
-------

The workload run prints these lines for the sign-off command and the idle power check:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``cycles_per_point``
     - ``core_clk`` cycles from the first point taken of tile 0 to the last beat of tile 2,
       divided by the 6,144 points
   * - ``channels_per_cycle``
     - C, taken from ``+channels=N`` if given. Otherwise it is estimated from the longest
       tile as 32 times its points divided by the cycles from its TLAST to its first
       voxel, which are mostly pass 2, and rounded to 2, 4 or 8
   * - ``load_start_ns``, ``load_end_ns``
     - the full-load window, the same span as ``cycles_per_point``
   * - ``idle_start_ns``, ``idle_end_ns``
     - 4,000 cycles with no tile in flight, starting 200 cycles after the last tile's
       checks

Results
-------

All twelve runs pass with the bench and cases of commit 7a7f323, on the RTL of
commit 78e0b05, in the sign-off command's bench check (16 of 16 items, 21 s with the
build, 5.9 s for the twelve runs) and in the four-state simulator (``make bench``, all
twelve in 9.6 s on four threads). They pass again in the four-state simulator on the
RTL of commit c813e87, whose clamped-point counter runs a stage later. Before the
change the sign-off check failed the config run alone, because the RTL now answers
0x018 with wait states where the bench expected an unmapped address. The times below
are the simulator's wall-clock seconds of each run in the sign-off check, which ran
beside other work on the machine. Every run checks the bus handshake and
CLAMPED_POINTS after every tile, and the small run plays all 19 timed tiles with every
fixed beat at its edge.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Run
     - Result
     - Time (s)
     - Accesses checked (register, weight)
   * - workload
     - pass
     - 0.61
     - 59, 128. ``cycles_per_point`` 6.876, ``channels_per_cycle`` 8
   * - small
     - pass
     - 0.31
     - 267, 256
   * - full
     - pass
     - 1.01
     - 60, 128
   * - overflow
     - pass
     - 0.40
     - 96, 128
   * - overflow_late
     - pass
     - 0.79
     - 216, 128
   * - config
     - pass
     - 0.91
     - 207, 2,502, with 31 requests held for the previous acknowledge
   * - commit_race
     - pass
     - 0.34
     - 272, 384
   * - abort_pair
     - pass
     - 0.25
     - 93, 128
   * - reset_core
     - pass
     - 0.43
     - 296, 386
   * - reset_ahb
     - pass
     - 0.23
     - 183, 128, with 20 requests held for the previous acknowledge
   * - reset_both
     - pass
     - 0.44
     - 1,258, 160. 50 ERROR, 6 near a reset and 33 after an ERROR left out
   * - reset_edge
     - pass
     - 0.18
     - 497, 136

The CLAMPED_POINTS checks were seen to fail three ways, none of them committed. With
a copy of the cases in which the x-high tile of ``small`` expects 3 clamped points
instead of 2, the small, reset_both and reset_edge runs failed with ``CLAMPED_POINTS 2,
expected 3`` and nothing else. With the count of the last timing tile raised from 9 to
10, the small run failed the normal check of that tile twice and both aimed reads (the
read at the loading edge returned 9 where the copy wanted 10 from before the load). A
copy of the bench with the two aimed expectations swapped failed both reads, since
the read at the loading edge returned the 9 of the tile before and the one an edge
later the 9 of its own tile, where the copy wanted 5 in both. The aim is therefore right
to the edge. A load one edge early or late would fail one of the two.

On a copy of the RTL at 78e0b05 whose quantizer clears the count only at reset and not
at a tile start, six runs failed. The small run failed 36 checks, among them both aimed
reads (53 and 67 read, 9 expected), reset_both 14 and reset_edge 11, all with the sum of
the earlier tiles' counts (``tile 9 (case tile 9): CLAMPED_POINTS 9, expected 0``). The
overflow run failed only on its last tile (2,091 read, 7 expected), and config and
commit_race failed on their third tile (47 read, 46 expected). workload, full,
overflow_late, abort_pair and reset_ahb passed, because they complete no tile with a
clamped point, and so did reset_core, where every tile with clamped points follows a
core reset.

The drain and handshake checks were seen to fail on a wrong expectation when they were
added at 0aa8e23, with inputs that were not committed. With a copy of the timing case whose 64-point tile expects its beats one edge
later, the drain check failed with ``beat 0 offered at edge 403, 1 edges before its edge
404`` and 256 beats off their edges. With the predicted completion edge moved one edge
later in a copy of the bench, the config run failed 2,703 accesses, the first as
``register read of 0008 completed at hclk edge 38, expected 39: 4 wait states,
expected 5``.

The drain check also found the case that the interface has since left out of the timed
tiles. With random gaps between the points, banks 0 and 1 alternating came one edge late
(first beat at edge 151 instead of 150 for 9 points from bank 1, and at 320 instead of
319 for 40 points from bank 0) at some seeds, in both simulators, while every tile
without gaps and every order-of-four tile with gaps was on time. The alternating tiles
now come without gaps.

The sign-off command's mutant check at fa5db18 caught 27 of the 30 mutants drawn over all
modules (bar 26) and 17 of the 20 in control logic (bar 14). Two of the three that had
survived before fail now at the ports. The crossbar's update-in-slice term compared with
INSERT ends pass 2 a cycle early, and a timed tile of three points offers its first beat
at edge 113 instead of 114. The encoder's root clock gate on the inverted core clock
answers every weight access one core edge sooner, so a weight write completes with eight
wait states instead of nine, which is also what moved the workload's first point 320 ns
earlier (128 weight writes, one ``hclk`` cycle each), and its timed tiles drain two edges
early. The three survivors over all modules are masked by the logic beside them. The
response buffer's write-data hold value never reaches a port, because the point store
takes the write data only in the cycle after a pop, when it holds the fresh value. The
control unit's weight-write capture moved to the cycles without a request gives the
encoder the same value, because the host interface changes the write flag only together
with the request. The input stage's wake term without ``~beat_offered`` differs only when
``tready`` was high two cycles earlier, and ``tready`` is low then in every cycle where the
controller reads wake in idle. The control survivors are the drain gate's enable with its
reset term stuck at 1, the encoder's busy flag with its reset value inverted, and the
encoder's clock enable stuck at 1. They were not analysed, since the bar is met.

To see that the older checks bite, the bench was run on copies of the RTL at 0654fc0 with
one fault each. Every one failed in the runs
listed:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Fault
     - Failed runs and first message
   * - tile copy taken from staging instead of the committed set
     - ``commit_race`` (unexpected voxel keys in tile 2)
   * - ``tready`` not gated with the synchronized reset
     - ``reset_edge``, ``reset_core`` (``tready`` high in reset)
   * - bridge reset held one cycle after ``hresetn`` rises
     - ``reset_ahb`` (write in the first cycle lost), ``reset_both``
   * - abort and flush dropping points past TLAST
     - ``overflow``, ``overflow_late``, ``abort_pair`` (next tile taken before ABORT
       was cleared), ``reset_core`` (tile after the flush lost)

Not covered
-----------

* Only CLAMPED_POINTS and STATUS.CLAMPED are read at the edge that loads them.
  LAST_VOXELS, which the specification loads at the same edge, is read only after DONE,
  and STATUS.DONE only by polling.
* The aimed reads cover the timed tiles of all four banks only, where the loading edge
  is fixed, and both tiles are in the order 0, 1, 2, 3.
* A flush meets a CLAMPED_POINTS other than 0 once, in the small run, from idle with
  the count at 6.
* The bench compares only what the ports show. Slot allocation, chain order and the
  drain order are free in the specification and are not checked.
* Throughput is measured on ``workload`` alone. Cycle counts are otherwise checked only
  for the drain of timed tiles and for the bus handshake.
* Timed tiles run only at C = 8 and at the sign-off period, and only serially from idle.
  For a timed tile with a bank of one voxel outside the short-tile table, only the first
  beat is checked.
* ``tready`` is not checked against the queue-full condition, which is internal. A
  wrongly low ``tready`` only shows as lost throughput.
* Only C = 8 has been run, because C is set in the package, which the bench neither
  reads nor overrides.
* ``scan_en`` stays 0, and scan shift is covered by the project's own scan check.
* The AHB bus has one slave, so ``ahb_hready`` is never low without this slave's own
  wait state, and ``hsel`` never moves to another slave during a data phase.
* WRAP bursts are not driven. Outside its transfer lists the bench drives random
  ``hsel``, address, control, ``hprot`` and ``hwdata`` with ``htrans`` IDLE, or random
  ``htrans`` with ``hsel`` low.
* The set of STATUS.ABORT is not timed, because the specification fixes no edge for it
  at the ports. ``irq`` is only seen to rise while ABORT is set and enabled.
* The crossing window is placed at the clock edges that the bench drives at the ports.
  In silicon the two clocks' tree insertion delays, which differ by a few hundred ps,
  and the launching flop's clock-to-output and wire move the window against the port
  edges. The bench does not model them, so near the window a real access can end one
  ``hclk`` edge away from the bench's expectation. The sign-off command bounds those
  paths by their maximum delay, not by their cycle outcome.
* FLUSH written during a tile (other than as a flush ends) or with RUN = 0, FLUSH
  cleared while points are dropped,
  a W1C of DONE, ABORT or SATURATED in the same cycle as its set, COMMIT in the same
  cycle as a tile start, and weight accesses racing a tile start are in the
  specification but have no directed test.
* TILE_COUNT wrapping at 2^32 is not reached.
* The bench may not look inside the design, so the mean-read round trip and the gap
  between the last update and the first drain request are measured by the probe
  check below and not by the bench.

Probe check
-----------

``make check-probes`` runs every run of the bench in the four-state simulator
with a probe module bound into ``porgy_vfe``. It checks that every mean read is
registered in the encoder's mean input register exactly 6 ``core_clk`` periods after
the issue register, measured in time on the encoder's own clock edge, with mean reads
for every bank in every run that completes a tile. It also checks that in every
drained tile the first DRAIN_NEXT is held in a slice request register at least 22
cycles after the last cycle in which one held an UPDATE, the rule of the
specification (Tile flow). On the RTL every mean read took 6 cycles and every tile's
gap was 22 cycles. With the crossbar's update-in-slice term compared with INSERT the
check failed (gap 21 cycles in every tile), and with the encoder's root clock gate on
the inverted core clock it failed too (mean registered after 5.5 cycles).
