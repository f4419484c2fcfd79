Host interface
==============

The host interface ``vfe_host_if`` connects the AHB-Lite register bus on ``hclk`` to the
register file on the ungated ``core_clk``. The bridge ``vfe_ahb_bridge`` answers unmapped
addresses itself, without wait states, and passes every other access to the core domain with
a four-phase request and acknowledge. The address, write flag and write data wait in holding
registers on the ``hclk`` side, and the read data and an error flag in holding registers on
the core side. None of these has a reset, so a reset of one side can never change a word that
the other side may be sampling. The register file ``vfe_regs`` serves a register in the cycle
the request is seen, and forwards a weight window access to the encoder's word port.

.. list-table:: Crossings (all ``vfe_sync2``)
   :header-rows: 1
   :widths: 26 18 56

   * - Instance
     - Into
     - Signal
   * - ``u_request_sync``
     - ``core_clk``
     - request, level from the bridge
   * - ``u_acknowledge_sync``
     - ``hclk``
     - acknowledge, level from the register file
   * - ``u_reset_sync``
     - ``hclk``
     - ``core_rst`` (core in reset), a register output on ``core_clk``
   * - ``u_irq_sync``
     - ``hclk``
     - interrupt level, registered in the register file; its output is ``irq``

The holding registers cross without synchronizers. They are written at least one edge before
the request or acknowledge that qualifies them, and are not written again until the
handshake has returned to zero, so the constraints only bound their delay.

Normal access
-------------

.. list-table:: Steps of a core access
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Bridge (``hclk``)
     - Register file (``core_clk``)
   * - 1
     - address phase taken: address and write flag into the holding registers,
       ``hreadyout`` low
     -
   * - 2
     - first data phase cycle: write data into its holding register, request raised at its
       end if the acknowledge is low (otherwise waits)
     -
   * - 3
     - request crossing
     - request seen after two edges
   * - 4
     -
     - register: read or write done, read data held, acknowledge raised, all in one edge.
       Weight window in IDLE: ``wgt_req`` sent, acknowledge raised with the read data on
       ``wgt_ack``. Weight window outside IDLE: acknowledge with the error flag
   * - 5
     - acknowledge crossing, then read data into ``ahb_hrdata`` and ``hreadyout`` high (or
       the two ERROR cycles), request dropped
     -
   * - 6
     - next request waits until the acknowledge is seen low
     - acknowledge dropped when the request is seen low

In simulation with both clocks at their nominal periods a register access takes 5 wait states
and a weight access 8 or 9. Back-to-back accesses take 7, because the return to zero of one
access overlaps the start of the next. Unmapped addresses (inside 0x0000-0x7FFF and from
0x9000 up) take none.

The weight window is 0x8000 to 0x8FFF, two macros of 64 rows of 32 bytes. Word w of row r of
macro m is at 0x8000 + m * 0x800 + r * 0x20 + w * 4, so ``wgt_addr`` is ``haddr[11:2]``.

Errors
------

An access to a core address ends with the two-cycle ERROR response in these cases:

* the bridge sees the core in reset (the output of ``u_reset_sync``) at the address phase
  or at any edge after it, until the acknowledge arrives,
* a weight window access finds ``sts_phase`` other than IDLE in the cycle the register file
  starts it. Nothing is written and ``wgt_req`` is not sent.

The reset flag is seen 2 to 3 ``hclk`` cycles after ``core_rst`` changes, which sets the two
boundaries of the first rule:

* An access whose address phase comes less than 3 ``hclk`` cycles after ``core_rst`` falls
  may still end with ERROR.
* If ``core_rst`` rises after the register file has served the access, the acknowledge can
  reach the bridge before the reset flag. The access then ends with OKAY, and its read data is
  the value read before the reset. This can only happen when the reset rises less than 3
  ``hclk`` cycles before ``hreadyout`` would rise. In the testbench the earliest such rise was
  4.8 ns before it. Any earlier reset ends the access with ERROR.

No access waits for the core to leave reset: the bridge drops its request and answers ERROR as
soon as it sees the flag, so nothing hangs.

Resets alone
------------

``hresetn`` is used directly as the bridge's synchronous reset. In reset the bridge drives
``hreadyout`` high, ``hresp`` low and ``hrdata`` zero, and drops its request. A transfer in
the first cycle after release is taken, with wait states while an older handshake returns to
zero.

.. list-table:: A reset in each step of a core access
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - ``hresetn`` alone
     - ``core_rst`` alone
   * - 1, 2
     - access dropped, no response, nothing reaches the core
     - ERROR once the flag is seen. The request is not raised while the flag is high
   * - 3
     - the request may still be seen for up to 3 core cycles. A register write is then done
       with the held address and data, a read has no effect, and the acknowledge is ignored
     - register file in reset ignores the request, bridge drops it on seeing the flag, ERROR
   * - 4
     - register: done, response lost. Weight access: completed in the encoder, but the
       register file sees the request fall and withholds its acknowledge
     - register: done before the reset, OKAY or ERROR as above. Weight access: forgotten by
       the register file, ERROR; the encoder, reset two cycles later, may or may not have
       written the word
   * - 5, 6
     - access done in the core, response lost
     - response given or ERROR as above; the acknowledge falls with the reset

The core registers, the tile set and the weight memories are never touched by ``hresetn``.

Minimum reset lengths
---------------------

Let ``Tc`` = 1.0 ns and ``Th`` = 2.5 ns, and let the first reset edge of the bridge be at
time 0. The bridge's request falls then. The register file may still see it high and start an
access at its edge 3 (two synchronizer edges, metastability included, and the start), and its
acknowledge may be high until edge 4, at 4 ns. With an ``hresetn`` of L cycles the bridge
takes the next address phase at L x Th into the holding registers, and raises its next request
no earlier than (L + 1) x Th, using an acknowledge sampled at (L - 1) x Th or later. Both the
held address and the acknowledge are clean if L x Th is later than 4 x Tc:

* ``hresetn`` must be low for at least **2 hclk cycles** (5 ns against 4 ns). With 1 cycle the
  testbench gets wrong read data with OKAY in the first transfer after the reset, because the
  new access meets the old handshake. The rule depends on the clock ratio: a faster
  ``hclk`` or a slower ``core_clk`` needs ``L > 4 x Tc / Th``.

``core_rst`` rises at time 0. The flag reaches the bridge's logic within 4 x Th (10 ns), the
bridge drops its request at once, and the register file sees it low 3 x Tc later. That must
happen before the register file leaves reset, otherwise it would serve a request that has
already been answered with ERROR:

* ``core_rst`` must be high for at least **14 core cycles** (13 ns plus one cycle of margin),
  and 17 at a ``Tc`` of 0.8 ns (12.4 ns plus one). The minimum required of ``core_rst_n`` at
  the pin (32 cycles at 1.0 ns, 36 at 0.8 ns) gives two cycles more of ``core_rst``, because
  the reset pipeline asserts after 2 edges and releases after 4.

Both lengths assume that both clocks run at their functional periods during the reset.

Register file
-------------

Every register of the register file is reset by ``core_rst`` only. The configuration is kept
three times. Staging is what the host writes and reads back, COMMIT copies staging into the
committed set in one cycle, and ``tile_start`` copies the committed set into the tile set that
drives the ``cfg_`` outputs and increments TILE_COUNT. A COMMIT in the cycle of a tile start
reaches the next tile. Writes to COMMIT with bit 0 clear do nothing, and COMMIT reads 0.

Each of the three copies (396 flops in all) has a clock gate of its own, so that it stays
still while the engine idles. The staging gate opens for a write to one of the configuration
registers, the committed gate for COMMIT with bit 0 set, and the tile gate for
``tile_start``. Each enable is ORed with ``core_rst``, so the copies see the reset.

STATUS bits 1 to 3 and 7 (CLAMPED) are sticky and cleared by writing 1. A set pulse in the
cycle of a clear wins. A CTRL write in the cycle of ``flush_clear`` wins, so FLUSH keeps the
written value. ``irq`` follows the status and enable bits one core cycle plus 2 to 3
``hclk`` cycles later.

Verification
------------

A scratch testbench ran the host interface with ``hclk`` at 2.5 ns and ``core_clk`` at 1.0 ns,
with random phase between them, over 13 seeds and with a slow drift of the ``hclk`` period,
also from random initial flop values. It checked register reads and writes, COMMIT and the
tile set, W1C and ``irq``, back-to-back transfers, unmapped addresses, weight accesses in IDLE
and ERROR in every other phase, a core reset starting in each of 40 core cycles of a register
or weight read or write, an ``hresetn`` of 2 cycles in each of 24 ``hclk`` cycles of such an
access with a transfer in the first cycle after release, both resets together, and accesses
right after a core reset. No transfer hung, no OKAY carried wrong data, and no register or
weight word changed that was not written.
