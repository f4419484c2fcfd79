Simulation checks
=================

Four checks of our own cover what the sign-off command does not run: the
reset check of the RTL in four states, the scan shift through every chain,
the idle power target and the testbench at other core clock periods. Each prints one line,
``CHECK name PASS|FAIL figure (details)``, and exits with 1 when it fails or
cannot run. The command lines of the simulator stand in ``tools/sim.mk``,
the testbenches and scripts in ``tests/``. Their work folders are under
``build/checks/``.

=========== ==================== ========================================= ===========================================
Check       Target               Method                                    Left out
=========== ==================== ========================================= ===========================================
reset_x     ``check-reset-x``    Four-state run of the RTL from an all-X   Other reset orders and lengths, resets in
                                 start. ``core_rst_n`` is held low for 32  mid-traffic and a random start state (the
                                 core cycles and ``hresetn`` for 2 hclk    bench covers these). Data outputs
                                 cycles, with both clocks running. From    (``tdata``, ``hrdata``, ``rsp_data``) are
                                 300 core cycles after the release, for    not watched, because they may stay
                                 300 more, no control port of the top or   unknown while their valid is low.
                                 of a partition may be X or Z.
scan_shift  ``check-scan``       Each level's chains are traced in the     Capture cycles, and the hold timing of the
                                 latest layout's netlist, through buffers, shift paths (there is no delay in the run).
                                 inverters and lockup latches, and held    Until a level is routed, its placed netlist
                                 against the chains that the stitching     is checked. Whether a lockup latch is
                                 reported. Every chain is then shifted at  clocked by the launching register's
                                 10 ns with ``scan_en`` high, from X, in   branch is not checked.
                                 the kit's cell models. The first known
                                 bit at ``scan_out`` gives the length, and
                                 a pattern of 96 bits must follow it.
                                 On the patched top, the chains that the
                                 patch stage changed are taken from its
                                 log. Every register new to the patch must
                                 be a scan flop on a chain that the log
                                 lists it in, and no chain may be longer
                                 than the release's longest.
idle_power  ``check-idle-power`` The bench's workload run is dumped, and   Glitches, and the activity of nets that
                                 the windows between its FIGURE lines      the RTL does not name (they are
                                 ``load_start_ns``, ``load_end_ns``,       propagated from the annotated pins).
                                 ``idle_start_ns`` and ``idle_end_ns``     Clock tree buffers before the tree is
                                 are cut out. Register outputs, clock      built. SRAM power is reported but not
                                 gate outputs, the clock pins behind the   counted. The limit is 15% of full load.
                                 gates and the inputs of the netlist get
                                 their toggle rate and duty from the RTL
                                 registers of the same names, and OpenSTA
                                 reports the power of each window with the
                                 TT Liberty and the levels' SPEF. The
                                 cells are split into the clock network
                                 ahead of the gates, the gated branches,
                                 registers, other logic and leakage, by
                                 tracing each clock from its port. A
                                 second line, ``idle_clock_tree``, checks
                                 that every ungated clock pin toggles
                                 twice a period in the idle window.
bench       check-bench-periods  Every run of the bench on the RTL of the  Gate netlists and the periods in between.
periods                          ECO's copy, which now equals the sources  The sign-off command runs the same bench at
                                 (:doc:`eco`), with ``core_clk`` at 0.800, 1.0 ns with Verilator, this check with the
                                 0.833, 2.5/3, 0.850, 0.900, 0.950 and     simulator of ``tools/sim.mk``.
                                 1.000 ns and ``hclk`` at 2.5 ns. A run
                                 passes with ``BENCH PASS``, exit 0 and
                                 the period that the bench reports equal
                                 to the one given. The bench's lines on
                                 the ``irq`` phases it timed are printed.
=========== ==================== ========================================= ===========================================

The reset check watches these ports:

========== =================================================================================
Level      Ports
========== =================================================================================
Top        ``s_axis_pts_tready``, ``m_axis_vox_tvalid``, ``m_axis_vox_tlast``,
           ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
Each bank  ``ctl_clk_en``, ``ctl_phase``, ``ctl_start``, ``sts_busy``, ``sts_done``,
           ``sts_overflow``, ``req_valid``, ``req_credit``, ``rsp_valid``, ``mrd_valid``,
           ``mrd_rvalid``
Encoder    ``ctl_clk_en``, ``ctl_phase``, ``ctl_start``, ``sts_busy``, ``sts_done``,
           ``sts_overflow``, ``pnt_valid``, ``mean_valid``, ``upd_valid``, ``wgt_req``,
           ``wgt_ack``
========== =================================================================================

Netlists and activity
---------------------

The scan and power checks take each level's latest layout that has a
netlist or a DEF (the final, routed, clock tree or placed stage, in that
order) and write its netlist with OpenROAD. At the top, the partitions
are simulated from their own netlists, so a chain that enters a partition
must leave it at a ``scan_out`` port of the top.

Until the netlists are routed, the power check runs the workload on the RTL
and carries the activity of each RTL register to the netlist register of
the same name (synthesis keeps both names and polarity). The output pin
``QN`` takes the inverted duty. A register that has no RTL match keeps the
activity that OpenSTA propagates, and the check prints how many there are.
Once routed netlists exist, the workload should run on them, which removes
the name matching.

Seen to fail
------------

Each check was made to fail once on a broken copy under ``build/checks/``:

============ ================================================= =====================================================
Check        Fault put in                                      Result
============ ================================================= =====================================================
reset_x      Reset of ``out_valid`` in the drain removed        ``m_axis_vox_tvalid`` unknown 300 cycles after release
scan_shift   ``SI`` of one register of bank chain 1 tied to     Chain 1 never known at ``scan_out[1]``, 449 registers
             its own ``D`` net                                  on no chain
idle_power   Bench that did not compile, so no FIGURE lines     Fails as unable to run, naming ``load_start_ns``
idle_power   Root clock buffer annotated at 0.1 toggles a       ``idle_clock_tree`` fails, 1 of 607 ungated clock
             cycle in the idle window                           pins not at 2
bench        The bench of release 2.1, whose edge model         13 of 84 runs fail, at every period but 1.000 ns
periods      assumed 1.0 ns against 2.5 ns
============ ================================================= =====================================================
