================================================================================
Sarcolite-ETC verification plan
================================================================================

Sarcolite-ETC is verified against a bit-exact reference model in Python. The
model encodes every test image, and its output is the expected data of a
self-checking SystemVerilog testbench, ``tb/etc_tb.sv``, that drives
``etc_top`` from its ports. The tile has a harness of its own that feeds it
single blocks, the feeder has one that checks its column stages cycle by
cycle, and a third drives ``etc_top`` on an APB bus shared with another
slave. The ``signoff`` command runs the testbench on the RTL and on
both netlists, and measures coverage and mutants. The project's own scripts
cover the targets that ``signoff`` does not measure.

Every check is seen to fail once on a bad input before it counts. A failing
test stays in the plan and is listed as a miss. A check that cannot run (a
missing tool, file or report section, a crash or a time-out) is a failure.

1 Reference model
================================================================================

1.1 Model and vectors
--------------------------------------------------------------------------------

``model/etc_model.py`` follows the encoding rules of the Sarcolite-ETC
specification, section 3, and the framing and address rules of section 4. It
reports the chosen total error besides the block. ``model/gen_vectors.py``
writes every case under ``tests/cases/``. Each generated file starts with a
line that names it as its generator. ``make vectors-check`` regenerates the
cases into the build folder and fails if they differ from the committed ones.

The cases, and the testbench runs that use them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 54

   * - Case
     - Bins out
     - Blocks
     - ``PITCH``
     - Content
   * - ``workload``
     - 18
     - 1,152
     - 480
     - Scenes, gradients, noise, edges, flat fields, extremes, ties and deltas
   * - ``quarter``
     - 5
     - 320
     - 240
     - Scene, gradient, edges, noise, flat field
   * - ``throughput``
     - 8
     - 512
     - 1,024
     - Scenes, gradient, noise, edges, soft noise
   * - ``stalls``
     - 4
     - 256
     - 100
     - Scene, noise, edges, gradient
   * - ``apb``
     - 2
     - 128
     - 960
     - Scene and gradient, rearranged by the run
   * - ``malformed``
     - 6
     - 384
     - 320
     - ``tlast`` on beats 100, 254 and 256 and a bin with no ``tlast``, each
       followed by good bins. 4 framing errors.
   * - ``reset``
     - 6
     - 384
     - 640
     - Scene, noise, gradient, edges, soft noise, flat field
   * - ``corners``
     - 7
     - 448
     - 0x800008
     - DR-1 to DR-8 image cases, tie cases, deltas of -5, -4, +3 and +4 per
       channel each after a low-error block on the same tile, 0 and 255
       extremes, flat fields
   * - ``lone``
     - 1
     - 64
     - 8
     - Every block with flip 1's delta out of range, nothing after it
   * - ``tile``
     - None
     - 2,542
     - None
     - Single blocks of every image kind, ties, rounding ties, flat levels,
       deltas from -8 to +7 per channel and flip after low-error blocks

Bases are random 24-bit values, and every third bin lies near 2^24 so that its
addresses wrap.

1.2 Model tests
--------------------------------------------------------------------------------

``make model-test`` runs the model's own tests (``model/test_*.py``), which
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Test
     - What it shows
     - Status
   * - Quantization
     - The formula of the specification, section 3.2, over every sum S from
       0 to 2040 at 4 and 5 bits, equals the exact rational average rounded
       to nearest with ties up, and never exceeds 2^n - 1. The expansions
       equal bit replication.
     - Passed (make model-test)
   * - Decoder agreement
     - An independent ETC1 decoder (``model/etc_decode.py``) decodes every
       encoded block. The decoded pixels give exactly the total error that
       the model reports, and the decoded flip, mode, colors and tables are
       the chosen ones.
     - Passed (make model-test)
   * - Exhaustive search
     - On sampled blocks of every image kind, a search over every flip, mode,
       pair of tables and index of every pixel finds no lower total. Among
       equal totals, the model's block is the first in the tie order.
     - Passed (make model-test)
   * - Vector check
     - ``make vectors-check`` finds the committed cases equal to a fresh
       generation.
     - Passed (make vectors-check)

2 Testbench
================================================================================

2.1 Common checks
--------------------------------------------------------------------------------

``tb/etc_tb.sv`` reads a case with ``$readmemh`` and drives ``clk_core`` at the
period given by ``+period_ns`` (0.925 ns) and ``pclk`` at 5.0 ns, with a phase
drawn from the seed. Both resets start every run together. Reset edges fall
at a random point between clock edges. Outside the power runs,
``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast`` carry noise while
``s_axis_tvalid`` is low.

Every run checks the following in every cycle:

* Every block accepted on ``m_blk`` equals the next expected block, address
  and data, and no block leaves beyond the expected ones.
* ``m_blk_valid`` stays high with ``m_blk_data`` and ``m_blk_addr`` stable
  while ``m_blk_ready`` is low.
* ``s_axis_tready`` and ``m_blk_valid`` are never unknown, and both are low
  at every ``clk_core`` edge at which the core's synchronized reset is active.
* ``apb_pready`` is high exactly when the synchronized ``presetn`` is not
  active.
* ``BLOCKS_OUT``, read at intervals, lies within the blocks accepted in the
  last 16 ``pclk`` cycles.

At its end, each run reads ``STATUS``, ``BLOCKS_OUT``, ``TLAST_ERRORS``,
``CTRL`` and ``PITCH`` against their expected values. A watchdog ends a run
that stalls. The last line is ``BENCH PASS`` or ``BENCH FAIL``, and every run
prints ``FIGURE cycles``.

2.2 Runs
--------------------------------------------------------------------------------

The runs, and what each one shows, are listed below. The top's list
(``design.json``) holds twelve: every run below but ``+test=corners``. The
tile's list (``designs/etc_tile.json``) holds ``+test=workload`` and
``+test=corners``, because ``signoff``'s design check allows twelve runs a
level.

.. list-table::
   :header-rows: 1
   :widths: 16 56 16 12

   * - Run
     - Stimulus and what it shows
     - Review items
     - Status
   * - ``+test=workload``
     - The ``workload`` case at full rate, one beat per 8 cycles, with the
       output always ready and no input noise. Every block comes out
       bit-exact and in order, within 50,000 cycles. This run gives the
       full-rate activity for power.
     - DR-5, R-4
     - Passed in top run 32 and tile run 14 (sign-off bench)
   * - ``+test=quarter``
     - The ``quarter`` case at one beat per 32 cycles. Tiles idle between
       blocks, and every block, including the last of each burst, comes out
       bit-exact. This run gives the quarter-rate activity for power.
     - DR-4
     - Passed in top run 32 (sign-off bench)
   * - ``+test=idle``
     - ``ENABLE`` set and no beats. ``s_axis_tready`` stays high, no block
       leaves, and ``STATUS`` and ``BLOCKS_OUT`` read 0. This run gives the
       idle activity for power.
     - None
     - Passed in top run 32 (sign-off bench)
   * - ``+test=throughput``
     - The ``throughput`` case with input always valid and output always
       ready. The feeder reads 8 and 16 blocks back to back while the next
       bin streams in at one beat per cycle. The run prints
       ``FIGURE pixels_per_cycle`` over the window after the first bin, as
       defined in the specification, section 5.5, and fails below 0.5.
     - DR-1, DR-5
     - Passed in top run 32, 0.5077 pixel per cycle
   * - ``+test=stalls``
     - The ``stalls`` case with random input gaps and random output stalls,
       including a long stall that fills the queue, the tiles and all four
       slots. ``STATUS`` reads ``BUSY`` and ``SLOTS_FULL`` during the stall,
       and every block comes out once the output is ready again.
     - DR-1
     - Passed in top run 32 (sign-off bench)
   * - ``+test=apb``
     - Reset values, read-back of ``CTRL`` and ``PITCH``, unused bits, writes
       to read-only registers, and every unmapped or unaligned address class
       with ``apb_pslverr``, read data 0 and no change. With traffic, a short
       bin and an overlong bin, a ``PITCH`` change in mid-bin that acts from
       the next bin, ``ENABLE`` = 0 that holds input at the bin boundary, and
       the write-1-to-clear of ``STATUS.TLAST_ERROR`` with the count kept.
       ``PITCH`` is 960.
     - DR-7
     - Passed in top run 32 (sign-off bench)
   * - ``+test=malformed``
     - The ``malformed`` case with random input gaps. The good bins come out
       whole, the bin after the missing ``tlast`` is lost, ``TLAST_ERRORS``
       reads 4, and a write of 1 clears ``STATUS.TLAST_ERROR``.
     - DR-7
     - Passed in top run 32 (sign-off bench)
   * - ``+test=reset_core``
     - ``rst_core_n`` alone for 16 cycles in mid-bin, with a beat offered and
       blocks waiting in the queue. APB reads complete during the reset, and
       an access in the first ``pclk`` cycle after it has no wait state. The
       rest of the cut bin is dropped and counted, and every later bin comes
       out whole with the ``PITCH`` from the refresh.
     - DR-7, DR-8, R-2
     - Passed in top run 32 (sign-off bench)
   * - ``+test=reset_apb``
     - ``presetn`` alone for 4 cycles in mid-bin, then a write of ``PITCH``
       in the first cycle after it, which must wait. ``CTRL`` reads 0, the
       core stops at the end of the current bin, and every block already in
       the core leaves. ``BLOCKS_OUT`` reads 0 in the access after that
       write, before the next status transfer, with eight blocks out before
       the reset. After ``ENABLE`` is written again, the rest of the stream
       comes out with the new ``PITCH``.
     - DR-8, R-3
     - Passed in top run 32 (sign-off bench)
   * - ``+test=resets``
     - From a random start with a bin in flight, each reset at its minimum
       length, alone and together. Each follows a control write, with the
       core reset placed in each of 28 ``clk_core`` cycles after the write,
       ``presetn`` spread over 32, and both together every third cycle.
       After each reset, ``CTRL`` and ``PITCH`` read as expected, a disabled
       core holds the next bin at its first beat, and the next bin comes out
       with the expected ``PITCH``.
     - DR-8, R-2
     - Passed in top run 32 (sign-off bench)
   * - ``+test=corners``
     - The ``corners`` case. Every block comes out bit-exact, including tie
       cases, rejected and accepted deltas after low-error blocks, extremes
       and flat fields. ``PITCH`` 0x800008 exercises address wrap. The run
       is in the tile's list.
     - DR-2, DR-3, R-4
     - Passed in tile run 14 (sign-off bench)
   * - ``+test=lone``
     - The ``lone`` case with nothing after it. All 64 blocks leave within
       3,000 cycles of the last beat, the last one included, after the
       tile's fixed latency.
     - DR-3, DR-4, R-1
     - Passed in top run 32 (sign-off bench)
   * - ``+test=reset_race``
     - 24 bins of the ``reset`` case. Before each bin, ``PITCH`` and ``CTRL``
       are written and ``presetn`` alone is applied at its minimum length
       with the input at a bin boundary. Beat 0 of the bin is offered in
       one of 24 successive ``clk_core`` cycles, counted from two ``pclk``
       cycles after the release, a different one for each bin. Each bin
       either waits for ``ENABLE`` and comes out with the ``PITCH`` written
       after the reset, or starts and comes out with the old ``PITCH``. The
       run fails unless both cases occur. A bin never takes ``ENABLE`` and
       ``PITCH`` from different control transfers.
     - DR-8, R-2
     - Passed in top run 32 (sign-off bench): 9 bins started with the old
       values, 15 held. Fails on the RTL before the stager's repair of
       commit a0b7293 at block 456 (address 3a20e6 expected, f7571d seen)

The requirement to test each reset alone in mid-traffic, with an access in the
first cycle after it ends, is met by ``+test=reset_core`` and
``+test=reset_apb``. The requirement to test the resets at their minimum
lengths, alone and together, from a random start and in each cycle of a
transfer between clocks, is met by ``+test=resets``, and around the control
transfer that ``presetn`` causes by ``+test=reset_race``. The random
register states come from the gate-level runs of section 4.

3 Unit harnesses
================================================================================

3.1 Tile harness
--------------------------------------------------------------------------------

``make tile-test`` drives ``etc_tile`` alone from ``tests/cases/tile``, which
holds 2,542 single blocks, each a line of word, address and pixels. It hands
off blocks back to back and with gaps, following the hand-off rule of the
Sarcolite-ETC interface, section 7.2. Every ``res_data`` and ``res_addr`` must
equal the expected word and address, in hand-off order. Each result must come
a constant number of cycles after its hand-off to an idle tile, and 512/L
cycles after the previous result on a busy one. The harness covers DR-2,
DR-4, DR-5 and R-1 at the tile's own pins.

Two further checks follow the specification inside the tile:

* Every gated clock pulses at each reset edge, and outside reset each gate
  but the root gate opens only when its stage takes new data (sections 6,
  6.2, 6.3 and 6.5).
* Each lane's result valid equals its issued slots five cycles earlier, and
  a reset empties the lanes (section 1.3).

Each check is seen to fail: ``tests/tile/run.sh`` runs deliberate faults (a
wrong result bit, a result one cycle early or late, a wrong ``feed_ready``
window, a root gate stuck open, skipped slots issued) and the one-line RTL
changes of the five tile survivors of section 4.1, and requires each run to
fail with its expected miss. All 23 expected outcomes held at commit 4fb75fc
(``bash tests/tile/run.sh``, CI step ``tile_harness``).

3.2 Feeder harness
--------------------------------------------------------------------------------

``make feeder-test`` drives ``etc_feeder`` alone from
``tests/feeder/feeder_tb.sv``, which is written from the specification and
the interface. The harness acts as the stager, the eight tiles and the output
queue. The stager reads whenever ``read_ready`` is high and it wants a block.
Each block has random pixels, a random base and ``PITCH``, and a quarter of
the bases lie near 2^24 so that addresses wrap. Outside the cycle in which the
feeder takes them, ``capture_data`` and the read position carry noise. Each
tile model takes a block on ``feed_valid`` and drives ``feed_ready`` by the
Sarcolite-ETC interface, section 7.2, with T_START and 512/L from the
specification, section 5.4. The queue returns one credit per block, in order,
after the block's result.

The harness checks the following in every cycle:

* Each column stage presents a block in the cycle in which the block enters
  it, with its pixels and the address base + by * ``PITCH`` + bx, modulo 2^24.
  In every other cycle the stage presents exactly what it presented in the
  cycle before, except after an edge of reset. A stage loads only for a block
  that passes to its column or beyond (the specification, sections 1.1 and
  6.4). The ``feed_data`` and ``feed_addr`` of a tile therefore change only
  when a hand-off enters its column's stage.
* ``feed_valid`` is high at tile k exactly when the block read for turn k
  reaches its column stage. ``turn`` steps from 0 to 7 only on a hand-off and
  restarts at 0 after a reset.
* No hand-off reaches a tile whose ``rst_n`` is low or whose input buffer
  holds a block.
* ``read_ready`` is never high with 17 blocks in flight, the 16 queue entries
  plus one that ``etc_top`` gives the feeder. ``busy`` is high exactly while
  a block is in flight.
* Each stage's gate pulses at every edge of reset and, outside reset, only at
  an edge at which a block enters the stage (sections 6.4 and 6.5).
* With reads always wanted and every tile at its own pace, reads 64 to 447
  follow at most 64/L cycles apart (section 5.5).

The specification gives no latency from a read to the column stages. The
harness takes 4 cycles to column 0 (bank pins, read, capture and the column-0
stage) and one more per column, as the register stages of the stager and the
feeder give it. The tiles' ``rst_n`` (``column_rst_n``) is checked only as the
condition of a hand-off.

Every run has four phases: the rate phase of 448 blocks with the output
always ready, 24 windows of random read and output gaps with slow tiles and
one output stall that uses every credit, 16 resets of 1 to 20 cycles in
traffic (half of them while a block is on its way to its tile), and a drain.
Four runs must pass: seeds 1 and 2 from random starts, seed 3 from all ones,
and seed 4 at L = 4. The figures of the seed-1 run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Seed 1, L = 2
   * - Blocks read, handed off, lost to a reset
     - 1,412, 1,410, 2
   * - Resets
     - 17
   * - Cycles per block in the rate phase (64/L = 32)
     - 31.48
   * - Blocks in flight, most
     - 17
   * - Loads of column stages 0 to 3
     - 1,410, 1,050, 700, 350
   * - Hold checks per column stage
     - 48,016 to 49,076
   * - Cycles
     - 49,659

Each check is seen to fail. ``tests/feeder/run.sh`` runs deliberate faults of
the harness's own inputs: a wrong pixel bit and a wrong address bit expected,
the expected timing one cycle late, tiles that raise ``feed_ready`` 24 cycles
before their buffer is free, a tile reset seen 8 cycles longer, a credit limit
of 16 and of 18, a ``block_out`` with no block in flight, slower tiles in the
rate phase and a tile that stays not ready. It also makes two one-line changes
in a copy of the RTL: the change of survivor 104 (section 4.1), and the reset
term taken out of the enable of the column stages' gates. Each run must fail
with its expected miss. All 16 expected outcomes held on the frozen RTL of
commit 43c9113 (``make feeder-test``, 26 s, CI step ``feeder_harness``).

3.3 APB bus harness
--------------------------------------------------------------------------------

On an APB3 bus, ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` and
``apb_pwdata`` are shared by every slave, and ``apb_psel`` is each slave's
own. A transfer to another slave therefore shows ``etc_top``
``apb_penable`` high with ``apb_psel`` low, and must change no register. The
testbench of section 2 never drives ``apb_penable`` high with ``apb_psel``
low. ``make apb-test`` drives ``etc_top`` from its ports, from
``tests/apb/apb_bus_tb.sv``, in one run:

* Both resets, then ``PITCH`` written and read back.
* Writes of ``CTRL`` = 0xFFFFFFFF and of ``PITCH`` with ``apb_psel`` low,
  the second with 2 wait states. ``CTRL`` and ``PITCH`` read their former
  values, also 40 ``pclk`` cycles later, and ``s_axis_tready`` stays low in
  every ``clk_core`` cycle, since ``ENABLE`` stays 0.
* ``CTRL.ENABLE`` written with ``apb_psel`` high: ``CTRL`` reads 1 and
  ``s_axis_tready`` rises within 400 ``clk_core`` cycles.
* A short bin, ``tlast`` on beat 9: ``STATUS.TLAST_ERROR`` reads 1 and
  ``TLAST_ERRORS`` reads 1.
* A write of 1 to ``STATUS`` bit 2 with ``apb_psel`` low:
  ``STATUS.TLAST_ERROR`` still reads 1 after 40 ``pclk`` cycles.
* The same write with ``apb_psel`` high: ``STATUS.TLAST_ERROR`` reads 0,
  ``TLAST_ERRORS`` still reads 1 and ``PITCH`` its value of the first step.

Each check is seen to fail. ``tests/apb/run.sh`` runs four faults of the
harness's own stimulus: the other slave's transfers made with ``apb_psel``
high, the selected write of ``ENABLE`` left out, the short bin left out and
the selected clear left out. It also makes two one-line changes of
``rtl/etc_apb.sv`` in a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Expected misses
   * - ``access`` takes ``apb_psel | apb_penable & pclk_rst_n`` in place of
       ``apb_psel & apb_penable & pclk_rst_n``
     - ``CTRL`` and ``PITCH`` changed by the other slave's writes,
       ``s_axis_tready`` high while ``ENABLE`` is 0, ``STATUS.TLAST_ERROR``
       cleared by the other slave's write of 1
   * - ``write_clear`` takes ``apb_penable & apb_pwrite & address_ok`` in
       place of ``write_ok``
     - ``STATUS.TLAST_ERROR`` cleared by the other slave's write of 1

Each run must end with its expected outcome and print each of its expected
misses. All 7 expected outcomes held at commit 8c18d66 (``make apb-test``,
29 s with 8 build jobs, CI step ``apb_harness``). The harness is not a
bench of ``signoff``, so its catches do not count in the mutants check of
section 4.

The harness does not check the ``pclk`` cycle in which a write takes effect.
Besides the transfers to another slave, the first change also writes in
the setup phase of a selected transfer, one ``pclk`` cycle before its access
phase, with the same address and data. A change that writes in the setup
phase alone has not been run against the harness or the testbench.

4 Sign-off checks
================================================================================

``signoff`` runs the testbench at both levels. At the top, the design is
``design.json`` with the twelve runs of its list (section 2.2). At the tile
level, ``designs/etc_tile.json`` tests the tile where it stands, as
``dut.u_tile0``, in ``+test=workload`` and ``+test=corners``. The checks
that apply to verification are listed below, with their status in the build
of record (tile run 14, top run 32).

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - Check
     - What it requires
     - When it runs
     - Status
   * - design
     - ``design.json`` is true of the sources, and the RTL and bench keep to
       the portable forms.
     - CI, every landing
     - Passed at both levels (tile run 14, top run 32)
   * - bench
     - Every run ends with ``BENCH PASS`` on the RTL, with no
       ``BENCH FAIL``, error or failed assertion. All runs together take
       under 40 s.
     - CI, every landing
     - Passed: 16 of 16 items at the top (top run 32), 5 of 5 at the tile
       (tile run 14)
   * - mutants
     - The runs catch 26 of 30 mutants over all modules and 14 of 20 in
       control logic.
     - CI, from the first landing whose testbench passes
     - Passed: 93.3% of all mutants and 80.0% in control logic at the top
       (top run 32), 90.0% and 80.0% at the tile (tile run 14); six
       survivors at the top and seven at the tile (section 4.1)
   * - coverage
     - The runs reach 90% of the RTL's lines and branches.
     - CI, from RTL freeze
     - Passed: 100% of lines and branches at both levels (tile run 14,
       top run 32)
   * - gatesim
     - Every run passes on the synthesized and the final netlist, from three
       random starts and from all ones. This covers DR-6.
     - ``make signoff``
     - Passed at the tile (run 14, 4 of 4 items) and the top (run 32, 24
       of 24 items)
   * - goals
     - ``FIGURE pixels_per_cycle`` of ``+test=throughput`` is at least 0.5.
     - ``make signoff``
     - Passed: 0.5077 at the top (run 32)
   * - power
     - Power of the final netlist on the activity of ``+test=workload``,
       which is the full-rate figure of section 5.
     - ``make signoff``
     - Passed at the tile (run 14, 4.53 mW) and the top (run 32, 61.88 mW
       with the tiles and banks)

CI runs the function checks of ``etc_top`` in one ``signoff`` run, step
``signoff_function`` of ``scripts/ci.sh``::

    signoff run signoff/etc_top.toml --only lock,design,bench,mutants,coverage \
      --out build/signoff-only/function -j 8

The design check and the twelve runs are built and run once for both the
mutants and the coverage check. At commit 31c56db this run gave ``SIGNOFF
PARTIAL`` with all five checks passed: 28 of 30 and 16 of 20 mutants, 100% of
lines and branches, in 383 s with 8 threads. The function checks of
``etc_tile`` run only in ``make signoff``. ``make bench``, ``make mutants``
and ``make coverage`` run subsets of the same checks outside CI.

4.1 Surviving mutants
--------------------------------------------------------------------------------

With the testbench of section 2, the mutants check at the top (``signoff run
signoff/etc_top.toml --only lock,design,bench,mutants``) catches 28 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26
and 14. The seven survivors of the run at commit d7c0966 keep their numbers
in this draw. Survivor 98 is now caught, and six remain.

Survivor 98 inverts ``status_strobe`` at the ``BLOCKS_OUT`` snapshot in
``etc_apb``. The ``pclk`` copy then takes the held word in every cycle without
a transfer, so it shows the core's count before any status transfer has
arrived. ``+test=reset_apb`` lets eight blocks leave before ``presetn``, and
reads ``BLOCKS_OUT`` in the access right after the first one that follows
``presetn``. That read must return 0. The copy reads 0 until the next status
transfer (the Sarcolite-ETC specification, section 7.5), and the receiver's
synchronizer of that transfer leaves reset only with the release cycles
(section 8.1). On the mutant the read returns 8 and the run fails. The check
passed at 24 ``pclk`` phases on the design and failed at all 24 on the
mutant.

The other six survivors change no port of ``etc_top``. Each changes only the
clocking of registers whose inputs hold, or a valid bit whose data is loaded
again before use. The check's proof of equivalence does not finish on the
whole design. The testbench cannot see these registers either, because
``signoff`` fails its design check (item ``bench/inside``) on any reference
into ``dut``. The table below gives each survivor, why no port changes, and
the check of the tile harness (section 3.1) or the feeder harness (section
3.2) that fails on it.

.. list-table::
   :header-rows: 1
   :widths: 8 26 38 28

   * - Survivor
     - Change
     - Why no port changes
     - Check that fails
   * - 10
     - SE of ``u_tile4.u_base.u_sums_cg`` inverted, so the gate is open in
       ``func`` whenever the root clock runs
     - The sum registers reload the pin registers, which change only on a
       hand-off. The hand-off loads the sums one cycle later in any case.
     - Tile harness: base sums gate open at an edge with no load (the
       specification, section 6)
   * - 26
     - Reset term of the enable of ``u_tile7.u_pin_cg`` held at 0
     - The pin registers have no reset, and every hand-off loads them before
       their use.
     - Tile harness: pin gate closed at an edge of reset (section 6.5)
   * - 93
     - Enable of ``u_tile0.u_base.u_levels_cg`` held at 1
     - The level registers reload from sums that change only on a hand-off,
       one cycle before the levels load in any case.
     - Tile harness: base levels gate open at an edge with no load (section 6)
   * - 103
     - ``distance_valid`` of lane 0 of ``u_tile3`` set to 1 in reset
     - After each reset one lane result with no slot reaches the
       accumulator, as the first pixel group of table 0. Only the running
       total takes it, and the next block's first group loads the total
       again. No entry and no result changes.
     - Tile harness: lane result valid with no issued slot (section 1.3)
   * - 104
     - Load of the feed stage of column 1 held at 1
     - The stage also takes blocks bound for column 0, so the feed data at
       tiles 1 and 5 changes while their ``feed_valid`` is low. Their pin
       registers load only on ``feed_valid``, and column 2 still takes each
       block one cycle after column 1.
     - Feeder harness: column 1 stage changed with no hand-off entering
       it, and its gate open at an edge with no hand-off entering (the
       specification, section 6.4)
   * - 109
     - ``sum_valid`` held at 1 in the stage-busy term of the accumulator of
       ``u_tile0``, so the tile's root gate stays open
     - Every register under the root gate has a gate of its own or reloads
       an unchanged value.
     - Tile harness: root gate open in idle (sections 6.1 and 9.1)

``make tile-test`` makes each of the five tile changes in a copy of the RTL,
with LANES = 2, and requires the tile harness to fail on it with the miss
named above. ``make feeder-test`` makes the change of survivor 104 in a copy
of the RTL (``load`` of the column-1 stage ORed with 1) and requires the
feeder harness to fail on it. Both run in CI. All six stay survivors in the
count of ``signoff``, whose mutants check runs only the testbench of
``etc_top``. The five tile survivors are caught only by the tile harness, and
survivor 104 only by the feeder harness. The function run of CI at commit
31c56db (section 4) leaves the same six survivors.

The tile's gating changed after release 1.0 (the specification, section
6.1): the stage gates AND ``root_enable`` into their own enable. The tile
harness's three mutations that named the former enable text name the new
one, and ``make tile-test`` fails on each as before. ``signoff`` draws its
mutants from the RTL, so the draw changed. Top run 32's sign-off catches
93.3% of all mutants and 80.0% in control logic at the top and lists six
survivors (10, 27, 93, 94, 106 and 107); tile run 14's catches 90.0% and
80.0% at the tile and lists seven (9, 18, 26, 105, 108, 109 and 110). The
bars are met.

The tile harness was run on the seven tile survivors, each made in a copy of
the RTL as above. It fails on five, which ``make tile-test`` now makes and
requires to fail:

- 9 and 26, terms of a lane's ``stage_busy`` held at 1, and 18 and 110,
  ``table_done`` in the accumulator's and ``load_levels`` in the schedule's
  busy term inverted: root gate open in idle.
- 105, ``reset`` held at 1 in the operand gate's enable: operand gate open
  at an edge with no load.

Survivors 108 (``tacc_busy`` held at 0 in ``root_enable``) and 109
(``load_current`` held at 0 in the schedule's busy term) pass the tile
harness as well: no check of the harness or the testbench sees them, and
they stay listed as misses. The top's six survivors match the former ones:
10, 27, 94 and 106 are the changes of survivors 10, 26, 93 and 103 above,
which the tile harness catches, 107 the change of survivor 104, which the
feeder harness catches, and 93 holds a lane's ``error_valid`` at 1, which
has not been run against the harnesses.

5 Project scripts
================================================================================

The project's own scripts check what ``signoff`` does not measure. Each runs
in ``make signoff``, and the floorplan and scan check also runs in CI. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Script
     - What it checks
     - Status
   * - Scan chain flush
     - In ``shift`` mode on each level's final netlist, with cells from
       Liberty and the project's clock-gate model, a pattern shifted into
       each of the 20 chains comes out after the chain's length, inverted
       where the chain inverts.
     - Passed on sign-off's final netlists (``make checks``): the tile's 2
       chains, 2,973 flops (tile run 14), and the top's 20 chains, 29,937
       flops in the top and its tiles (top run 32)
   * - Four-state reset
     - ``make reset-x``: a short Icarus run of each level's final netlist
       from an unknown state, idle and with an access. The top's netlist
       runs with the tile's for the eight ``etc_tile`` instances. Cells are
       the kit's Verilog models, read in place; an LVT or SLVT cell is a
       wrapper of its RVT model; the SRAMs are
       ``tb/models/fakeram_256x128.sv``. No model holds an initial
       statement, so every register and latch starts at X. After both
       resets at their minimum lengths, no control output is unknown:
       ``feed_ready`` and ``res_valid`` in 1,200 ``clk_core`` cycles at the
       tile; ``s_axis_tready`` and ``m_blk_valid`` in 600 ``clk_core``
       cycles, ``apb_pready`` and ``apb_pslverr`` in 120 ``pclk`` cycles at
       the top. A missing netlist or model fails the check.
       ``make reset-x-selftest`` removes one register's reset in a copy of
       each netlist (bit 0 of the tile's slot counter, bit 0 of the output
       queue's count) and must see an unknown control output.
       ``make reset-x-rtl`` runs the same benches on the RTL. This covers
       DR-6.
     - Passed on the final netlists that ``signoff`` wrote in tile run 14
       and top run 32 (``make reset-x`` at commit fcc0ef8): tile in 6 s,
       top in 47 s, 0 unknown samples. ``make reset-x-selftest`` passed on
       the same netlists. Both levels' RTL: passed in the same build
       (``make measurements`` at a0b7293)
   * - Flat timing
     - The final netlists of both levels linked flat in ``sta`` with each
       level's extracted parasitics, at the slow, typical and fast corners
       in both modes. Setup and hold over every endpoint, and the skew of
       each interface register pair, taken at the tile's reference register
       as the tile's own sign-off takes it and with the flat check's derate
       up to the tile's clock entry, against the bounds of specification
       section 11.5; the reference's name comes from the constraints that
       the tile's sign-off applied, and a session fails without them. The
       port budgets
       count from the register nearest the mean arrival of the top's own
       registers, leaving out the tiles and the banks, as the top's
       sign-off does. The clock gates' Liberty is read without the
       condition on the CLK to GCLK arc, with which ``sta`` passes no clock
       edge through a gate whose SE is held at 1, and a session fails on
       any register without an arrival of its active edge. The top's share
       of each interface path against the tile's port budgets is reported,
       not judged. This covers DR-12.
     - Failed (top run 32, ``make flat-timing`` in the build of record at
       a0b7293, ``runs/etc_top/run32_flat_timing.txt``). Setup +23.7,
       +128.3 and +175.6 ps and hold +4.5, +8.9 and +5.3 ps at SS, TT and
       FF are met, with all 29,949 registers timed in both modes. Measured
       at the tile's reference register, the inputs' hold-side skew reaches
       +127.3 ps at SS against +48.4 ps. In ``shift`` the views read up to
       11.3 ps more optimistic than flat timing at ``scan_out[0]`` setup.
       ``make flat-timing-selftest`` adds a tile sign-off folder without
       its applied constraints, which must fail. The self-test, run on top
       run 26's build, reads ``SELFTEST PASS``: each of its five cases
       fails as it must.
   * - Clock report
     - ``make clock-report``: the insertion delay and skew of every register
       clock pin of each level, by clock, and the arrival of each bank and
       tile clock pin with its lead on the register mean, at SS, TT and FF
       in ``func``, on the final netlist with extracted parasitics. It fails
       on a missing input. Figures, not judged.
     - Run on tile run 14 and top run 32
       (``runs/etc_tile/run14_clock_report_*.txt``,
       ``runs/etc_top/run32_clock_report_*.txt``)
   * - Utilization
     - Each level's utilization by the architecture's measure, against
       ``signoff``'s placement figure: 62% in a tile and 56% at the top,
       after the scan swap. This covers DR-10 and DR-11.
     - Passed: tile 61.83% after the scan swap and taps (tile run 14),
       top 56.15% at the floorplan and 56.46% placed (top run 32)
   * - Floorplan and scan targets
     - The placed design and the flow's settings against the floorplan:
       utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers.
     - Passed at the tile (runs 3 to 5) and the top (run 32, 21 of 21
       targets on the placed design, ``make flow-etc_top-check-3_place``)
   * - SLVT share
     - SLVT cells over all placed cells of the final netlists of both
       levels, each tile copy counted, at most 32%.
     - Passed: 14.68% of 203,692 cells (top run 32 with eight copies of
       tile run 14)
   * - Power ratios
     - Standard-cell power at the typical corner on the activity of
       ``+test=idle`` and ``+test=quarter``, against ``+test=workload``:
       idle at most 15% and quarter rate at most 40% of full rate.
     - Passed (top run 32 with eight copies of tile run 14,
       ``make power-ratio``): idle 11.80%, quarter 32.70% of 39.74 mW; the
       tile alone idle 4.94%, quarter 27.66% of 4.53 mW
   * - IR drop per rail
     - The static drop of each rail at the top, to the tiles' pins, plus
       that inside a tile, at most 3% of the supply. ``signoff`` holds each
       level to its own share, 2.0% at the top and 1.0% in a tile.
     - Passed by signoff ir, worst rails: tile 0.29% (tile run 14), top
       1.09% (top run 32); 1.38% in all
   * - Clock-path slew
     - The constraints set no slew limit of their own on clock paths.
       ``signoff``'s clocks check holds every clock pin to 60 ps at TT, so
       no project script repeats it.
     - Not written; signoff's clocks check passes tile run 14 (worst
       34.4 ps at TT) and top run 32 (worst 37.1 ps at TT)

6 Flow runs
================================================================================

Two review items rest on flow runs rather than tests. DR-9 is covered by the
first top-level global route, whose congestion map is kept with its run
record (top run 16: no overflow). DR-10 and DR-11 are covered by the
utilization script at each level's placement after the scan swap (tile runs
3 to 5 and 14, top runs 15, 16, 19 and 32).
