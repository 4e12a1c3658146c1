================================================================================
Sarcolite-ETC interface
================================================================================

Sarcolite-ETC encodes resolved 32x32 render bins into ETC1 blocks. This
document specifies what is seen at the ports and registers of ``etc_top`` and
of the hardened partition ``etc_tile``. It is complete enough to verify the
block from its ports. The encoding rules are in the Sarcolite-ETC
specification, section 3.

1 Clocks and resets
================================================================================

The block has two clocks and two resets. The clocks are asynchronous to each
other.

=============== ========= ==================================================
Port            Direction Description
=============== ========= ==================================================
``clk_core``    in        Core clock, 0.925 ns (1.081 GHz) in ``func``
``pclk``        in        APB clock, 5.0 ns (200 MHz) in ``func``
``rst_core_n``  in        Core reset, active low, asynchronous
``presetn``     in        APB reset, active low, asynchronous
=============== ========= ==================================================

``clk_core`` runs at its ``func`` period. ``pclk`` may run slower than 5.0 ns
in ``func``. ``pclk`` may stop while ``clk_core`` runs. The core goes on with
the ``ENABLE`` and ``PITCH`` that it holds, and both crossings resume when
``pclk`` runs again.

Each reset passes through a two-flop synchronizer in its own domain
(``etc_reset_sync``). The synchronizer asserts at once and releases on the
second rising edge after the port rises. The cycles from the port's rise to
that edge are the reset's release cycles. Every other flop resets
synchronously from the synchronized reset. A second synchronizer of each
reset in the other domain resets that domain's end of the crossings
(section 5).

The synchronized reset holds its domain's handshake outputs low from the
cycle in which the port falls. The outputs fall through the synchronizer's
asynchronous clear, a path that is not timed, so a transfer at the first
rising edge after the port falls may still complete. It then counts as
completed before the reset.

The minimum reset lengths are given in the following table.

=============== ================================ =============================
Reset           Minimum length                   Reason
=============== ================================ =============================
``rst_core_n``  16 ``clk_core`` cycles and at    Clears the feed and result
                least one ``pclk`` cycle         pipelines and the ``pclk``
                                                 end of both crossings
``presetn``     4 ``pclk`` cycles                Reaches the core's control
                                                 receiver
=============== ================================ =============================

2 Pixel input (AXI4-Stream, ``clk_core``, west edge)
================================================================================

=========================== ========= ===========================================
Port                        Direction Description
=========================== ========= ===========================================
``s_axis_tdata[127:0]``     in        Four RGBA8 pixels of one bin row
``s_axis_tvalid``           in        Beat valid
``s_axis_tready``           out       Beat accepted when high with tvalid
``s_axis_tlast``            in        Last beat of a bin
``s_axis_tuser[23:0]``      in        Base block address, read on beat 0
=========================== ========= ===========================================

2.1 Beat and bin format
--------------------------------------------------------------------------------

Pixel x = 4k + i of a row is in ``tdata[32i+31:32i]`` of beat k of that row.
Red is in bits 7:0 of the pixel, green in 15:8, blue in 23:16 and alpha in
31:24. Alpha is ignored.

A bin is 32 rows of 8 beats, rows top to bottom and beats left to right, 256
beats in all. Beat b holds row y = b / 8 and beat column k = b mod 8.
``tlast`` ends a bin, and the next beat is beat 0 of a new bin.

2.2 Framing errors
--------------------------------------------------------------------------------

* A bin whose ``tlast`` arrives on a beat other than 255 is dropped whole. No
  block of it leaves, its slot is freed, ``TLAST_ERRORS`` counts it and the
  sticky flag ``STATUS.TLAST_ERROR`` is set.
* After beat 255 without ``tlast``, beats are discarded up to and including
  the next ``tlast``. This also counts one error and sets ``TLAST_ERROR``
  when beat 255 arrives without ``tlast``, and drops the bin.
* After a core reset the next beat is taken as beat 0. A reset in the middle
  of a bin therefore ends in a framing error at the next ``tlast``, and the
  bin after it is aligned again.

2.3 Flow control
--------------------------------------------------------------------------------

``s_axis_tready`` is low from the first cycle of a core reset. It stays low
until the refresh arrives (section 5.1), and rises one cycle later if
``ENABLE`` is 1. It is also low at a bin boundary while ``CTRL.ENABLE`` is 0,
so input stalls and is never discarded. A bin that has started is always
accepted to its end. ``s_axis_tready`` also falls while the stager's write
buffer is full, and at a bin boundary while ``STATUS.SLOTS_FULL`` is 1. The
source then holds its beat.

2.4 Block address
--------------------------------------------------------------------------------

``s_axis_tuser`` on beat 0 gives the bin's base block address B. ``PITCH``
(blocks per texture row) is sampled on beat 0 too. Block (bx, by) of the bin,
with bx and by from 0 to 7, gets the address B + by * PITCH + bx, modulo
2^24.

3 Block output (``clk_core``, east edge)
================================================================================

======================= ========= ===============================================
Port                    Direction Description
======================= ========= ===============================================
``m_blk_valid``         out       Block valid
``m_blk_ready``         in        Block accepted when high with valid
``m_blk_data[63:0]``    out       ETC1 block
``m_blk_addr[23:0]``    out       Block address
======================= ========= ===============================================

``m_blk_valid`` stays high with stable data until ``m_blk_ready`` is high.
Blocks leave in input order: bins in arrival order, and within a bin in block
raster order (by, then bx). ``m_blk_data`` is the 64-bit ETC1 word with bit 63
as the first bit of the block, so ``m_blk_data[63:56]`` is byte 0 of the block
in memory. ``m_blk_valid`` is low from the first cycle of a core reset, and a
reset discards every block still in the block.

4 APB3 control port (``pclk``, north edge)
================================================================================

=========================== ========= ===========================================
Port                        Direction Description
=========================== ========= ===========================================
``apb_paddr[11:0]``         in        Byte address
``apb_psel``                in        Select
``apb_penable``             in        Access phase
``apb_pwrite``              in        Write when high
``apb_pwdata[31:0]``        in        Write data
``apb_prdata[31:0]``        out       Read data
``apb_pready``              out       Ready
``apb_pslverr``             out       Error
=========================== ========= ===========================================

The port has zero wait states. ``apb_pready`` is low while the synchronized
``presetn`` is active, including its two release cycles, so an access made
then waits and takes effect afterwards. An access to an unmapped or unaligned
address completes with ``apb_pslverr`` high, reads 0 and changes nothing.

4.1 Register map
--------------------------------------------------------------------------------

======== ================ ====== ==============================================
Offset   Register         Access Fields
======== ================ ====== ==============================================
0x000    ``CTRL``         RW     bit 0 ``ENABLE``, reset 0
0x004    ``PITCH``        RW     bits 23:0 ``PITCH``, reset 0
0x008    ``STATUS``       RO/W1C bit 0 ``BUSY``, bit 1 ``SLOTS_FULL``,
                                 bit 2 ``TLAST_ERROR`` (sticky, write 1 to
                                 clear)
0x00C    ``BLOCKS_OUT``   RO     bits 31:0, blocks accepted on ``m_blk``
0x010    ``TLAST_ERRORS`` RO     bits 31:0, bins dropped for framing
======== ================ ====== ==============================================

Unused bits read 0. ``ENABLE`` and ``PITCH`` act at the next bin boundary.
``STATUS``, ``BLOCKS_OUT`` and ``TLAST_ERRORS`` are snapshots of core state
and lag it by at most T_STATUS, 16 ``pclk`` cycles. Both counters wrap at
2^32.

The ``STATUS`` bits have the following meaning:

* ``BUSY`` is 1 while the core holds any beat of a bin or any block that has
  not yet left on ``m_blk``, and while it discards beats after a missing
  ``tlast``.
* ``SLOTS_FULL`` is 1 while four complete bins wait in the banks, from the
  ``tlast`` of the fourth until the last block of the oldest has been read
  from the banks, so no new bin can start. A bin still arriving, or one
  dropped for framing, does not count.
* ``TLAST_ERROR`` is set in the core by every bin dropped for framing. A write
  with bit 2 set clears it through the next control transfer (section 5.1).
  Writes to the other bits of ``STATUS`` have no effect.

A write to ``BLOCKS_OUT`` or ``TLAST_ERRORS`` is ignored and completes without
an error.

5 Clock-domain crossings and resets alone
================================================================================

5.1 Control
--------------------------------------------------------------------------------

The ``pclk`` registers are the master copy. ``ENABLE`` and ``PITCH`` cross to
the core together in one toggle-handshake transfer with held data. The same
transfer carries a clear of ``STATUS.TLAST_ERROR``. A transfer is sent after
every write to ``CTRL`` or ``PITCH``, after every write of 1 to
``STATUS.TLAST_ERROR``, and once after the release of either reset. The
transfer after a core reset is the core's refresh. Each transfer carries the
values of both registers when it is sent.

5.2 Status
--------------------------------------------------------------------------------

The core sends ``BUSY``, ``SLOTS_FULL``, ``TLAST_ERROR``, ``BLOCKS_OUT`` and
``TLAST_ERRORS`` to ``pclk`` in repeated toggle-handshake transfers with held
data. Each end of both transfers resets with either reset.

5.3 A reset of one domain alone
--------------------------------------------------------------------------------

* ``rst_core_n`` alone clears the stager, the banks' slot state, the tiles,
  the output queue, the counters and ``STATUS.TLAST_ERROR``. The core then
  asks for a refresh and holds ``s_axis_tready`` low until the ``pclk`` side
  has sent ``ENABLE`` and ``PITCH`` again. ``CTRL`` and ``PITCH`` keep their
  values, and APB accesses complete with no wait state. ``STATUS``,
  ``BLOCKS_OUT`` and ``TLAST_ERRORS`` read 0 until the first status transfer
  after the reset, which arrives within T_STATUS of the end of the release
  cycles.
* ``presetn`` alone returns the APB registers to their reset values and
  clears ``STATUS.TLAST_ERROR``. The core's control receiver resets with it.
  Exactly one transfer of the reset values follows, and the core holds them
  within T_CTRL of the end of ``presetn``'s release cycles (the Sarcolite-ETC
  specification, section 8.3). The core then stops taking input at the next
  bin boundary. Blocks already in the core finish and leave. The counters
  continue, and their ``pclk`` copies read 0 until the first status transfer
  after the reset, which arrives within T_STATUS of the end of the release
  cycles. A framing error while the ``clk_core`` copy of ``presetn`` is
  active is counted in ``TLAST_ERRORS`` but does not set ``TLAST_ERROR``.

5.4 Requests that meet
--------------------------------------------------------------------------------

Requests that meet on one register or resource resolve as follows:

* A write of ``CTRL`` or ``PITCH`` while a control transfer is in flight is
  sent in the next transfer. The core ends with the last written values.
* A bin takes ``ENABLE`` and ``PITCH`` as the core holds them at its beat 0.
  A bin whose beat 0 comes T_CTRL or more after a write completes uses the
  written values (the Sarcolite-ETC specification, section 8.3). An earlier
  bin may use the old or the new values, and always takes both from one
  transfer.
* A clear of ``STATUS.TLAST_ERROR`` that reaches the core in the same cycle as
  a new framing error leaves the bit set.
* An APB write during a core reset completes into the ``pclk`` copy, and the
  refresh delivers it.
* An APB access during ``presetn`` or its release cycles waits, and completes
  after them.
* When a bank write and a bank read fall in one cycle, the read goes first
  and the write waits in the stager's buffer. The order is not visible at any
  port.

6 Test
================================================================================

=========================== ========= ===========================================
Port                        Direction Description
=========================== ========= ===========================================
``scan_en``                 in        Scan shift enable, 0 in ``func``
``scan_in[19:0]``           in        Scan chain inputs
``scan_out[19:0]``          out       Scan chain outputs
=========================== ========= ===========================================

Chains 0 to 15 run two per tile (tile k has chains 2k and 2k+1), chains 16 to
18 hold the top's ``clk_core`` flops and chain 19 its ``pclk`` flops. The
chains are stitched in the layout. In the RTL ``scan_in`` reaches the tiles
and ``scan_out`` is driven 0 or from the tiles' ``scan_out``.

7 Partition ``etc_tile``
================================================================================

The tile encodes one block at a time. All its ports lie on one long edge.
Inputs are registered at the pins and outputs leave from registers.

=========================== ========= ===========================================
Port                        Direction Description
=========================== ========= ===========================================
``clk_core``                in        Core clock
``rst_n``                   in        Synchronous reset, active low, from a top
                                      register
``feed_valid``              in        One-cycle hand-off of a block
``feed_ready``              out       The tile can take one block
``feed_data[383:0]``        in        Sixteen RGB pixels
``feed_addr[23:0]``         in        Block address
``res_valid``               out       One-cycle result strobe
``res_data[63:0]``          out       ETC1 block
``res_addr[23:0]``          out       Block address
``scan_en``                 in        Scan shift enable
``scan_in[1:0]``            in        Scan chain inputs
``scan_out[1:0]``           out       Scan chain outputs
=========================== ========= ===========================================

7.1 Feed format
--------------------------------------------------------------------------------

Pixel p = 4y + x of the block (x and y from 0 to 3) is in
``feed_data[24p+23:24p]``, red in bits 7:0 of the pixel, green in 15:8 and
blue in 23:16.

7.2 Hand-off and result timing
--------------------------------------------------------------------------------

* The tile takes the block on every cycle in which ``feed_valid`` is high at
  its pins. The top raises ``feed_valid`` only when the tile is known to be
  ready.
* ``feed_ready`` is low from the second cycle after a cycle with
  ``feed_valid`` high at the pins, and rises again when the input buffer is
  free. It is low during reset.
* An idle tile starts a block T_START cycles after the hand-off (the
  Sarcolite-ETC specification, section 5.4). A busy tile starts its buffered
  block 512/L cycles after the current one started, or T_START cycles after
  the hand-off if that is later. Each result leaves on ``res_valid`` a fixed
  number of cycles after its block started, so the start times and the
  results of one tile, and across tiles fed in turn, keep hand-off order.
* ``res_valid`` is high for one cycle. ``res_data`` and ``res_addr`` hold their
  values between results. The tile never waits to deliver.
