Design review
=============

The plan was reviewed before any design work from the requirements and the
plan alone. Each finding below was shown with a concrete failing case, and the
design was changed before the RTL was written. Findings R2-1 to R2-5 came from
the same kind of review of the later changes to the tile flow and the reset
scheme. Row C-1 is the register added later for clamped points, with the bench
cases that check it, and row F-1 a fault of the flush found after release. The
last column names the testbench run or flow run that shows the fix; the testbench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With synchronous resets and the clock gates shut while no tile is in
       flight, gated flops never see a reset edge. Bank queue valid bits,
       credit counters and the occupancy vector keep their power-up values, so
       an all-ones occupancy vector overflows on the first voxel and stale
       updates merge into the next tile.
     - Every gate enable is its functional enable OR the synchronized core
       reset. A partition has no ungated flop. The minimum core reset length is
       derived from the longest reset pipeline (32 cycles at 1.0 GHz, see the plan).
     - four-state reset simulation, ``reset_core``, ``reset_both`` (random
       start state, minimum length)
   * - DR-2
     - high
     - A two-flop synchronizer on ``hresetn`` keeps the bridge in reset during
       the address phase that AMBA allows in the first cycle after release, so
       a write is dropped with OKAY and a read returns 0.
     - ``hresetn`` is synchronous to ``hclk`` and resets the bridge directly.
     - ``reset_ahb`` (write and read in the first cycle after release)
   * - DR-3
     - high
     - ``s_axis_pts_tready`` was high when the front end could not take a
       point: from idle, beats 0 and 1 were taken while the data register was
       still gated; a point inserted during the 256-cycle clear was wiped; and
       a point or an output beat completed after reset had asserted. After an
       abort, "low until the drain ends" never ended.
     - tready only in pass 1, with the core out of reset and the front-end
       clock on for two cycles. The clear starts after every insert in flight
       has returned, and tready stays low until it ends.
     - ``small``, ``full`` (tiles from idle), ``reset_core`` (tile offered
       during the clear), ``overflow`` (tile offered after an abort),
       ``reset_edge``
   * - DR-4
     - high
     - Two points of one new voxel, two cycles apart in one bank, with the home
       slot holding another key: the second lookup reads the home entry before
       the first insert's link write, allocates a second slot, and the voxel
       drains twice. A collision also needs three directory accesses, more
       than the two-cycle insert slot.
     - Inserts pass the directory in order and a lookup waits behind any
       pending directory write of its bank. The bank's service time for
       chains is stated in the plan and the input queue is sized for it.
     - the insert model (``make model``), bench run ``small`` (its tiles
       ``voxel_back_to_back`` and ``chain_back_to_back``, collisions and
       chains) and ``full``
   * - DR-5
     - high
     - With one drain request at a time a voxel costs about 10 cycles, so
       1,024 voxels take 10,240 cycles and the tile 14.5 cycles per point
       against 13.
     - The key returns on a 24-bit sideband, two DRAIN_NEXT stay in flight per
       bank, and the drain buffer reserves their eight beats.
     - ``workload`` (``cycles_per_point``), ``full`` (about 1,000 voxels)
   * - DR-6
     - high
     - M6 and M8 both run horizontally, so partition M6 power pins meet M8
       only where straps happen to coincide. One bank row was left unconnected.
     - Vertical top M7 straps at most about 30 um apart cross every partition
       M6 strap. Bumps on a 50 um grid per rail feed the M8-M9 mesh.
     - top sign-off run (grid and IR checks), IR sum script
   * - DR-7
     - high
     - Root gating with ungated flops in the same partition spreads its clock
       by 175 to 275 ps against 100 ps for the hierarchy, and the enable
       register becomes a port register that fails the port check.
     - No ungated flop in a partition. The root gate's enable comes straight
       from a top register. Skew split 40 ps per partition, 40 ps top, 20 ps
       between corners.
     - skew script on the routed design, sign-off runs of every level
   * - DR-8
     - medium
     - An ``hresetn`` one cycle after a request cleared the held address and
       data while the core was sampling them, so the core wrote 0 to address 0.
       A core reset between acknowledge and the ``hclk`` sample returned 0
       with OKAY.
     - The holding registers have no reset. A core access ends with ERROR if
       the core was in reset at any time during it.
     - ``reset_ahb``, ``reset_core``, ``reset_both`` (reset in each cycle of a
       register write and read)
   * - DR-9
     - medium
     - An overflow returns up to about a dozen cycles after its insert, so the
       overflow of point 2,042 arrives after TLAST, and "drop to TLAST" then
       dropped the first half of the tile that firmware sent again.
     - The abort drops points only while TLAST has not been accepted.
     - ``overflow_late`` (overflow at each of the last 16 positions, then a
       normal tile)
   * - DR-10
     - medium
     - The western point-store macro's pins faced the back of the eastern one,
       with no M4 escape and no room for about 265 hold buffers.
     - Both macros in R0 east of the front-end strip, each with a 10 um channel
       in front of its pins.
     - placement, global route, floorplan check script
   * - DR-11
     - medium
     - Weight writes in pass 2 had no free macro cycle at C = 8 and could change
       weights in mid-tile at C = 4. Register writes during a tile had the
       same problem.
     - Weight accesses only in IDLE, otherwise ERROR. Each tile captures its
       configuration when it starts.
     - ``config`` (weight and register writes in pass 2, output checked
       against the old values)
   * - DR-12
     - medium
     - The hub had no room for the clock root or the east-west buses. About 530
       wires had to share a 43 um strip because no top signal can cross a
       partition horizontally (M7 is vertical, M8 is power).
     - A horizontal spine at mid height carries the crossbar and the clock
       root. Every partition has its pins on the spine edge.
     - global route, floorplan check script, round-trip script
   * - R2-1
     - high
     - Two aborted tiles in a row left one status bit, so firmware could not
       tell that a whole tile had been lost between them.
     - ABORT is sticky and ``s_axis_pts_tready`` stays low until firmware
       clears it. TILE_COUNT counts every tile that enters pass 1.
     - ``abort_pair``
   * - R2-2
     - medium
     - A tile could start while firmware was halfway through writing a new
       configuration and run with a mix of old and new values.
     - Configuration registers are staging registers. COMMIT copies all of
       them in one core cycle, and a tile captures only the committed set.
     - ``config``, ``commit_race``
   * - R2-3
     - high
     - After a core reset in mid-tile, the rest of the interrupted tile was
       taken as a new tile.
     - CTRL.RUN is cleared by the reset and required for a tile to start.
       CTRL.FLUSH drops the input up to the next TLAST.
     - ``reset_core``
   * - R2-4
     - high
     - The asynchronous assertion of the reset synchronizer reached
       synchronous logic and the stream ports, so a handshake could change in
       the middle of a cycle.
     - Two more plain flops follow the synchronizer, and only their output
       drives resets, gate enables and tready.
     - ``reset_edge``, ``reset_core``
   * - R2-5
     - medium
     - The plan did not say what ``m_axis_vox_tlast`` marks. An NPU that
       frames a tile by TLAST would take the first voxel's four beats as the
       whole tile, and one that frames a voxel by it would merge voxels if
       TLAST came only on the tile's last beat.
     - TLAST is 1 on beat 3 of every voxel and 0 on beats 0 to 2, and 0
       whenever no beat is offered outside a core reset (the specification,
       Voxel stream). A tile's end is read from STATUS.DONE and LAST_VOXELS.
     - every bench run that drains: each beat's TLAST is checked against its
       beat number, and the held beat, TLAST included, against the beat
       offered until it is taken
   * - L-1
     - medium
     - Found by the four-state reset check: ``m_axis_vox_tlast`` shared the
       port's data register, which has no reset, and was unknown 300 cycles
       after reset.
     - TLAST has a flop of its own with reset, loaded only with a beat.
     - own check ``check-reset-x``
   * - L-2
     - medium
     - Found by the scan shift check: the partitions' ``scan_out`` were left
       open at the top, so none of their 20 chains reached a top port.
     - The partitions' chains drive ``scan_out[19:0]``, and the top's own
       chains take ``scan_out[24:20]``.
     - own check ``check-scan``
   * - L-3
     - medium
     - Found by the idle-power check: idle read 16.1% of full load (at four
       channels a cycle), mostly from 840 flops clocked in idle, 396 of them
       the three configuration copies.
     - Each configuration copy has a clock gate opened only by its write, a
       COMMIT, a tile start or the core reset.
     - own check ``check-idle-power``
   * - L-4
     - low
     - The point-store macros were placed back to back, so the eastern one
       faced the west banks across 28.84 um instead of a 10 um channel.
     - Both macros face west as the plan has them, the eastern one's back at
       the front end's east edge (8.51 um from the west banks) and a 10 um
       pin channel between them; the front end's logic is kept west of that
       edge.
     - own check ``check-channels``, the floorplan script (macro
       orientation), top placement and routing with no overflow
   * - L-5
     - high
     - Found by the bench after the RTL freeze: with the source offering
       points, clearing CTRL.RUN in pass 1 lost the one or two points that
       were taken while tready was still high, because the input stage
       judged them by the take signal of a later cycle. Two voxels of the
       tile came out wrong.
     - The input stage keeps the take signal that set tready and carries it
       with the captured beat.
     - ``full`` (RUN cleared for 150 cycles a third into a tile, source
       offering throughout)
   * - C-1
     - low
     - A tile whose origin or voxel size leaves part of the sweep outside
       the grid has those points merged into edge voxels, and firmware
       cannot tell.
     - CLAMPED_POINTS (0x018) counts the points of the last completed tile
       clamped on any axis. It loads with LAST_VOXELS and STATUS.DONE, is
       kept by an abort, a flush and ``hresetn``, and is cleared by the core
       reset.
     - every completed tile of every bench run; ``small`` (a tile per axis
       and end, the grid's corners, a flush from idle), ``overflow`` (2,048
       clamped points, then an overflow), ``reset_both`` (``hresetn``, then
       the core reset), and the reads aimed at the loading edge behind
       ``small``
   * - F-1
     - high
     - FLUSH_HOLD waited for CTRL.FLUSH to fall after its single
       ``flush_clear`` pulse. A CTRL write with FLUSH = 1 acknowledged at
       that pulse's edge wins, so the bit stayed set, no tile started and
       ``tready`` stayed low until firmware wrote FLUSH = 0.
     - FLUSH_HOLD ends from its second cycle whatever the bit reads, and
       IDLE takes a FLUSH still set as a new flush. The outcome of the race
       is a row of Where requests meet in the interface.
     - ``small`` (the flush race at its end: a write at each edge from
       T - 3 to T + 12 of the flushed TLAST, two tiles behind)

The budget recomputation of the review found the mean-read round trip, the
SRAM read with merge, the port budgets, the partition areas and the idle power
estimate consistent with the plan. Those figures are estimates until the
routed design confirms them.

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade (Plan, 1.2 GHz grade) was reviewed from the
requirements, the plan, the interface specification and the grade's locked
limits alone, by working concrete cases at 0.833 ns. Rows G-1 to G-16 are its
findings, and the plan was changed for each where the fix column says so.
Rows J-1 to J-4 are the cases that the grade's work stated from the start.
Most rows are covered by runs of the grade that do not exist yet, and they
stay open until those runs have been made.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J-1
     - high
     - The bench held only at 1.0 ns against 2.5 ns. At 0.833 ns its core
       edges drifted (half periods of 416.5 ps rounded to the step), its
       acknowledge model and its aimed reads assumed the 1.0 to 2.5 relation,
       and 13 of 84 runs at seven periods failed.
     - Core edge n at n periods rounded to 1 ps, a crossing window from the
       synchronizer's first flop and the clock uncertainty inside which
       either outcome passes, and aimed reads that search for their edge.
     - ``make check-bench-periods`` (every run at 0.800, 0.833, 2.5/3,
       0.850, 0.900, 0.950 and 1.000 ns), in CI
   * - J-2
     - medium
     - The core reset's minimum of 32 cycles holds the three ``hclk``
       cycles (7.5 ns) as 8 core cycles, which is too few below 1.0 ns: the
       same rule gives 36 cycles at 0.800 and 0.833 ns and 34 at 0.850 and
       0.900 ns.
     - The minimum is 2 x (8 + n) cycles, n the whole ``core_clk`` cycles
       that cover three ``hclk`` cycles, and the bench's reset runs apply it
       at each period.
     - ``reset_core``, ``reset_both``, ``reset_edge`` at every period of
       ``make check-bench-periods``
   * - J-3
     - high
     - At 0.833 ns the 1.0 GHz budgets leave 233 ps inside a partition
       port, and 333 ps inside the root gate's inputs (500 ps outside), where
       the gate path takes 421.8 ps in the bank, most of it the clock tree
       behind the gate, which does not shrink with the period.
     - Each interface is split again from the measured sides of its paths
       in ``grade-1`` (Plan, Partition port budgets at 0.833 ns).
     - The grade's partition sign-off runs on its own constraints, and
       ``make grade-paths`` on the grade's layouts
   * - J-4
     - high
     - A retiming that adds a stage to the mean read moves every drain beat,
       since the drain's first beat counts the six-cycle round trip.
     - RTL changes move logic between stages and never add one on the
       round trip. ``MEAN_READ_LATENCY`` stays 6.
     - ``check-roundtrip`` on the grade, and the bench's timed tiles (drain
       beats edge for edge)
   * - G-1
     - high
     - The bank merge misses by 124.6 ps, and a swap of every RVT and LVT
       cell of its worst path to SLVT gains about 116 ps at best. The merge
       must stay one cycle.
     - The bypass decision is taken a stage earlier from the input
       register, so only a data select follows the SRAM read (plan changed).
     - A placed trial of the patched bank with ``make grade-paths``, the
       grade's ``vfe_bank`` sign-off, ``small`` (tiles
       ``voxel_back_to_back`` and ``pass2_last_update``)
   * - G-2
     - high
     - After a retiming behind ``m_axis_vox_tready``, the 303 ps inside
       less the 84 ps early clock leaves about 73 ps for the select tree to
       155 output bits and a mux. A select-only output register with a
       registered pop also stops beats on consecutive edges.
     - Two output registers side by side with a pointer flop. ``tready``
       drives only the pointer and the refill a cycle later (plan changed).
     - A placed trial of the patched top with ``make grade-paths``, the
       bench's timed tiles and ``small`` with ``+stall=30``
   * - G-3
     - medium
     - The plan named the committed reciprocal as the quantizer's start
       point, which would mean that a COMMIT during a tile reaches it.
     - The start point is the quantizer's own tile copy
       (``u_quantizer.recip``) in ``grade-1``'s report, and the plan now
       says so.
     - ``commit_race`` (COMMIT during a tile), ``grade-1``
   * - G-4
     - medium
     - The encoder's feature updates measure 650 + 173 = 823 ps against
       803 ps, and pass only by the flat path's reconvergence credit. Moving
       the hub register toward the encoder would lengthen the crossbar hops
       and the insert path, which already miss.
     - The encoder's update output registers move to its pin edge, and the
       hub register stays (plan changed).
     - The grade's top and encoder sign-off (port budgets and skew at the
       port registers), ``make grade-paths``
   * - G-5
     - medium
     - The encoder's sum gains about 155 ps from a swap against a 138.2 ps
       miss, and the plan listed no patch for it. A changed latency would
       move the drain's beats.
     - A third RTL patch moves the split between ``sum_low`` and
       ``sum_high``, keeping the stages (plan changed).
     - The bench's timed tiles, the equivalence proof of the grade's
       netlist against its patched RTL, the sign-off mutants
   * - G-6
     - medium
     - At 0.833 ns a weight word can take seven wait states, where the
       interface quotes four or five and eight or nine at 1.0 ns only. At
       2.5/3 ns the clocks keep one phase, so the window cases never arise
       there.
     - The plan gives the wait states at 0.833 ns. The bench computes every
       access from the edge rules at any period and runs both 0.833 and
       2.5/3 ns.
     - ``make check-bench-periods`` (the bus summary counts window
       accesses)
   * - G-7
     - medium
     - The minimum reset at 0.833 ns was not stated. Nine cycles of 833 ps
       are 3 ps short of 7.5 ns, so it is 36, while at 2.5/3 ns nine cycles
       are exactly 7.5 ns and it is 34.
     - The plan states 36 cycles at 0.833 ns, and the bench takes n from
       the period as given, 34 at 2.5/3 ns.
     - Reset runs of ``make check-bench-periods``
   * - G-8
     - medium
     - The bank's limits name the 256x128 macro ``fakeram_256x128``, unlike
       the others' ``fakeram7_`` names. A wrong name would leave 20 macros
       without load in the IR analysis.
     - None needed: ``fakeram_256x128`` is the kit's master name of that
       macro, and release 2.1's IR runs applied its load.
     - The grade's ``vfe_bank`` IR sign-off
   * - G-9
     - low
     - The retimings add registers to the scan chains, so the top's chain
       lengths change, which the frozen table does not see.
     - The rule on port behaviour covers the functional ports. The grade's
       chain lengths are handed off with its netlist (plan changed).
     - ``check-scan`` on the grade's netlists
   * - G-10
     - low
     - With a func-mode scan budget of 200 ps, the bank's scan inputs still
       need about 502 ps outside against 500.
     - Split as 510 ps outside and 293 ps inside (plan changed).
     - The grade's bank and top sign-off
   * - G-11
     - low
     - The 1.0 GHz partition budget said 970 ps were shared as 600 and
       400 ps.
     - The text now puts the uncertainty in the partition's 400 ps.
     - Document only
   * - G-12
     - low
     - The plan's idle power text still said that the gated figure had not
       been measured, and the grade's IR and idle figures were not marked as
       estimates.
     - Release 2.1's 2.8% is cited, and the grade's figures are marked as
       estimates with the leakage of more SLVT cells left out.
     - The grade's idle power check and IR sign-off
   * - G-13
     - low
     - The grade's frozen table starts from the 1.0 GHz build's top, so the
       grade cannot be built from a clean checkout alone.
     - ``make signoff GRADE=1200`` depends on the 1.0 GHz top's final
       layout, the timing ECO stage's (plan changed).
     - ``make signoff GRADE=1200`` from a clean checkout
   * - G-14
     - low
     - "One more reset copy" as a stage would move the gating of the stream
       ports from 2 to 3 edges after ``core_rst_n`` falls.
     - A parallel copy at the same edge (plan changed).
     - ``reset_edge`` (a point offered as the reset asserts)
   * - G-15
     - low
     - The top's limits give 26,000 cells, and the plan counts 41,017.
     - None needed: the limit is the synthesis estimate (23,913 cells of
       the top in release 2.1), and 41,017 counts the placed cells with the
       repair buffers, the clock tree and the spare cells.
     - The grade's synthesis report
   * - G-16
     - low
     - The SRAM margins rest on a typical-only view, and the 753 ps of the
       write side leave out the launching flop.
     - Marked as estimates, and the 753 ps are said to hold the flop's
       clock-to-output and the logic (plan changed).
     - The grade's ``vfe_bank`` sign-off (SRAM input endpoints)

The review also worked these cases and found them to hold at 0.833 ns: the
top's port arithmetic (353, 303 and 1,425 ps inside), the round trip's worst
hop with about 152 ps to spare, the crossings' 825 ps against 833 ps, the
bench at 2.5/3 ns with every ``hclk`` edge 102 ps before a core edge and
outside the window, the IR bound (1.21% and 1.12% summed against 3%), idle
power at about 2.8%, the SLVT shares if every path cell is swapped (12.5%,
16.6% and 13.4%), the outline (136,932 um2, 1.5001) and the drain's beat
edges, which are counted in cycles. The grade's sign-off runs and flat timing
cover them.
