================================================================================
Sarcolite-ETC specification
================================================================================

Sarcolite-ETC is the render-to-texture encoder of the GPU. It takes resolved
32x32 render bins on a 128-bit AXI4-Stream and returns them as ETC1 blocks,
each 64 bits with a 24-bit block address. The GPU carries two copies, one per
render back-end. The block is hardened on ASAP7 and runs at 1.081 GHz. It
consists of ``etc_top`` with four ``fakeram_256x128`` SRAMs and eight copies
of the hardened partition ``etc_tile``, about 189,000 placed cells in all.
Each tile is planned at 22,000 cells and the top's own logic at 13,000.

What is seen at the ports and registers is fixed in the Sarcolite-ETC
interface. This specification gives the function behind it, the encoding
rules, the schedule, clock gating, resets, the clock-domain crossings, the
power and physical targets and the floorplan.

1 Function
================================================================================

1.1 Data flow
--------------------------------------------------------------------------------

A bin arrives as 256 beats of four RGBA8 pixels. Each beat is one row of one
4x4 block. ``etc_stager`` registers the beat at the west edge and writes row y
into bank y mod 4. The four banks hold four bins, one per slot. Once a bin is
fully and correctly written, its 64 blocks are read in raster order. One read
of all four banks at the same address returns a whole block of 512 bits.
Reads have priority over writes, and a write that meets a read waits in a
three-entry buffer.

``etc_feeder`` drops alpha, which leaves 384 bits, and computes the block's
address. It hands each block to tile ``turn``. ``turn`` steps from 0 to 7 and
advances only on a hand-off. The feed travels east along the spine through one
register stage per tile column, and each stage serves the column's north and
south tile.

A tile encodes one block in a fixed 512/L cycles, where L is the number of
pixel lanes in the tile. Its result returns over one pipelined 88-bit path per
tile row to ``etc_outq``, which collects results in turn order and queues them
for the block output at the east edge. Tiles are served in a fixed rotation and
take a fixed time per block, so blocks leave in input order.

The feeder hands off a block only while the output queue has a free entry for
every block in flight. A tile therefore never waits to deliver a result.

1.2 Units of etc_top
--------------------------------------------------------------------------------

The top holds the following units.

=========================== ==================================================
Unit                        Function
=========================== ==================================================
``etc_reset_sync``          Two-flop reset synchronizer, one for each reset in
                            each domain
``etc_stager``              Input register, beat counter and framing, four bin
                            slots, three-entry write buffer, bank reads and
                            read capture
``u_bank0`` to ``u_bank3``  ``etc_bank`` wrappers of ``fakeram_256x128``, 256
                            words of 128 bits, bank n holding the rows y with
                            y mod 4 = n
``etc_feeder``              Alpha removal, block address, hand-off to the
                            tiles in turn, one feed register stage per column
``u_tile0`` to ``u_tile7``  ``etc_tile`` partitions, T0 to T3 in the north row
                            and T4 to T7 in the south row, west to east
``etc_outq``                Result collection in turn order, two pipelined
                            result paths, a queue of at least 16 entries
``etc_apb``                 APB3 slave, register master copies, core
                            counters, both crossings
``etc_handshake``           Toggle handshake with held data between the
                            clocks
``etc_sync2``               Two-flop synchronizer of a handshake toggle
``etc_cg``                  Clock-gate wrapper around ``ICGx1_ASAP7_75t_R``
=========================== ==================================================

The SRAMs, clock gates and synchronizers are instantiated only through their
wrappers. Synthesis infers no clock gate.

1.3 Units of etc_tile
--------------------------------------------------------------------------------

The tile holds the following units.

=========================== ==================================================
Unit                        Function
=========================== ==================================================
Pin registers, buffer       Registers at every input pin, a one-block input
                            buffer, the hand-off handshake
``etc_base``                Subblock sums, 444 and 555 quantization,
                            expansion and the delta check of each flip
``etc_sched``               Slot counter, slot valid bits, gate enables and
                            the end-of-block strobe
``etc_lane`` (L copies)     One pixel against the four modifiers of one table
``etc_tacc``                Table sums and best-table select per candidate
``etc_pack``                Pack snapshot, flip and mode choice, word packing
=========================== ==================================================

``etc_base`` works on the buffered block while the lanes work on the current
one. Each lane adds the four modifiers of the slot's table to the base color,
clamps to 0 to 255, squares the differences to the pixel, sums the three
channels and keeps the minimum over the four indices. The lane has four
pipeline stages of at most about 700 ps of logic each at the slow corner. Its
valid bit travels with the data and gates the next stage's registers.

``etc_tacc`` registers the sum of the L lanes one stage ahead of the
accumulator, so the one-cycle loop is the 21-bit add alone. For each candidate
it keeps the best sum, its table and the sixteen index bits of that table.

L is 2 or 4 and is set to 2 (``LANES`` in ``etc_pkg``). After the first
synthesis it takes whichever value brings one tile nearest 22,000 cells.

2 Ports and registers
================================================================================

2.1 Ports
--------------------------------------------------------------------------------

The ports of ``etc_top`` are listed in the Sarcolite-ETC interface, sections 1
to 4 and 6. The ports of ``etc_tile``, its feed format and its hand-off and
result timing are in section 7 of the same document.

2.2 Clocks and modes
--------------------------------------------------------------------------------

The block has a functional mode ``func`` and a scan shift mode ``shift``. Its
two clocks are asynchronous to each other and are timed as follows.

============ ====== ========== ================== ==================
Clock        Mode   Period     Setup uncertainty  Hold uncertainty
============ ====== ========== ================== ==================
``clk_core`` func   0.925 ns   30 ps              8 ps
``pclk``     func   5.0 ns     150 ps             8 ps
``clk_core`` shift  10 ns      30 ps              8 ps
``pclk``     shift  10 ns      150 ps             8 ps
============ ====== ========== ================== ==================

``clk_core`` is closed at the slow corner (SS, 0.63 V, 100 C). Setup is timed
with 5% derates on cells and nets and 10% on cells that have only a typical
view, which includes the SRAMs. Capture is not a timed mode. ``scan_en`` is 0
in ``func`` and 1 in ``shift``.

``clk_core`` runs at its ``func`` period. ``pclk`` may run slower than 5.0 ns
in ``func``, and may stop while ``clk_core`` runs (the Sarcolite-ETC
interface, section 1).

2.3 Port timing
--------------------------------------------------------------------------------

Each interface has an input and output budget at its edge, given in the
following table. Every budget has a hold-side delay of 0 ps. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

=========================== ====== ======== ======== =========================
Ports                       Edge   Clock    Mode     Delay
=========================== ====== ======== ======== =========================
``s_axis_*``                West   clk_core func     370 ps
``m_blk_*``                 East   clk_core func     460 ps
``apb_*``                   North  pclk     func     2.5 ns
``scan_in*``, ``scan_out*`` North  both     shift    2.0 ns
=========================== ====== ======== ======== =========================

2.4 Register map
--------------------------------------------------------------------------------

The APB3 port has five registers, summarized below. Their fields, reset values
and access rules are in the Sarcolite-ETC interface, section 4.

======== ================ ====================================================
Offset   Register         Purpose
======== ================ ====================================================
0x000    ``CTRL``         ``ENABLE``, which lets new bins in
0x004    ``PITCH``        Blocks per texture row, for block addresses
0x008    ``STATUS``       Busy, slots full, sticky framing error
0x00C    ``BLOCKS_OUT``   Blocks accepted on the block output
0x010    ``TLAST_ERRORS`` Bins dropped for framing
======== ================ ====================================================

3 Encoding rules
================================================================================

The encoder, the reference model and the testbench follow these rules bit for
bit. The block layout is that of the Khronos Data Format Specification,
section on ETC1.

3.1 Blocks and subblocks
--------------------------------------------------------------------------------

A block is 4x4 pixels. Pixel (x, y) has column x and row y, each 0 to 3, and
the number p = 4y + x. Each block is split into two subblocks of 8 pixels in
two ways:

* Flip 0: subblock 0 holds the pixels with x = 0 or 1, subblock 1 those with
  x = 2 or 3.
* Flip 1: subblock 0 holds the pixels with y = 0 or 1, subblock 1 those with
  y = 2 or 3.

3.2 Quantization and expansion
--------------------------------------------------------------------------------

S is the sum of one channel over a subblock's 8 pixels, 0 to 2040. Its level
at n bits (n = 4 in individual mode, n = 5 in differential mode) is

    q = floor((S * (2^n - 1) + 1020) / 2040)

This is the average S / 8 scaled by (2^n - 1) / 255 and rounded to the
nearest level, with ties rounded up. It never exceeds 2^n - 1, so no clamp is
needed, and the numerator fits 16 bits. The level comes from the sum, never
from a rounded average. For example, S = 33 gives q = 1 at 5 bits, whereas
rounding the average to 4 first would give 0.

A level expands to 8 bits by bit replication:

* 4 bits: (q << 4) | q
* 5 bits: (q << 3) | (q >> 2)

3.3 Modes and the delta check
--------------------------------------------------------------------------------

In individual mode each subblock's color is its own 4-bit level per channel,
expanded.

In differential mode each subblock is quantized to 5 bits on its own, giving
q0 and q1. The delta d = q1 - q0 is taken per channel. A flip's differential
pair is valid when -4 <= d <= 3 in all three channels. The colors are the
expansions of q0 and q1. A valid pair never carries a base plus delta outside
0 to 31, so every block is also an ETC2 RGB block that decodes to the same
colors.

3.4 Candidates
--------------------------------------------------------------------------------

A candidate is one subblock of one flip in one mode, numbered
c = 4 * flip + 2 * mode + subblock, with mode 0 individual and mode 1
differential. There are eight. Candidates 2 and 3 (flip 0, differential) are
skipped when flip 0's pair is not valid, and candidates 6 and 7 (flip 1,
differential) when flip 1's pair is not valid.

3.5 Modifier tables and pixel indices
--------------------------------------------------------------------------------

Each table t gives two modifiers a and b, listed below.

========= === === === === === === === ===
Table t   0   1   2   3   4   5   6   7
========= === === === === === === === ===
a         2   5   9   13  18  24  33  47
b         8   17  29  42  60  80  106 183
========= === === === === === === === ===

The pixel index i selects the modifier m as follows: i = 0 gives +a, i = 1
gives +b, i = 2 gives -a and i = 3 gives -b.

3.6 Errors and the choice
--------------------------------------------------------------------------------

The error of a pixel against base color (R, G, B) and modifier m is the sum
over the three channels of (clamp(base + m, 0, 255) - pixel)^2. It is at most
195,075 and fits 18 bits. For each pixel and table, the minimum over i = 0 to
3 is taken, and a tie goes to the lower i.

The table error E(c, t) is the sum of the minimum errors of the candidate's 8
pixels. It is at most 1,560,600 and fits 21 bits. A candidate's best table has
the smallest E. Table 0 is taken without comparison, and a later table
replaces the best only when its E is strictly smaller, so a tie goes to the
lower table.

For each flip and mode, the total is the sum of the two subblocks' errors at
their best tables. It is at most 3,121,200 and fits 22 bits. A differential
pair that is not valid takes no part. The totals are compared strictly in the
order flip 0 individual, flip 0 differential, flip 1 individual, flip 1
differential. A tie therefore goes to flip 0, and within a flip to individual
mode. The reference model also reports the chosen total, which the encoder
does not output.

3.7 Bit layout
--------------------------------------------------------------------------------

Bit 63 of the 64-bit word is the first bit of the block, so
``m_blk_data[63:56]`` is byte 0 in memory. The fields lie as follows.

========================= ======================== ==========================
Field                     Individual mode          Differential mode
========================= ======================== ==========================
Red, subblock 0           R0, bits 63:60           R0, bits 63:59
Red, subblock 1           R1, bits 59:56           dR, bits 58:56
Green, subblock 0         G0, bits 55:52           G0, bits 55:51
Green, subblock 1         G1, bits 51:48           dG, bits 50:48
Blue, subblock 0          B0, bits 47:44           B0, bits 47:43
Blue, subblock 1          B1, bits 43:40           dB, bits 42:40
Table of subblock 0       Bits 39:37               Bits 39:37
Table of subblock 1       Bits 36:34               Bits 36:34
Differential bit          Bit 33 = 0               Bit 33 = 1
Flip                      Bit 32                   Bit 32
Index MSBs                Bits 31:16               Bits 31:16
Index LSBs                Bits 15:0                Bits 15:0
========================= ======================== ==========================

The deltas dR, dG and dB are 3-bit two's complement. R0, G0 and B0 belong to
subblock 0, and R1, G1 and B1 to subblock 1. For pixel (x, y) with index i,
let j = 4x + y. The MSB of i is at bit 16 + j and its LSB at bit j.

4 Data format and errors
================================================================================

4.1 Beats and bins
--------------------------------------------------------------------------------

A bin is 32 rows of 8 beats, sent rows top to bottom and beats left to right.
Beat b carries row y = b / 8 and beat column k = b mod 8. Pixel x = 4k + i of
the row is in ``tdata[32i+31:32i]``, with red in bits 7:0, green in 15:8, blue
in 23:16 and alpha in 31:24. Alpha is dropped.

Beat k of row y is row y mod 4 of block (bx, by) = (k, y / 4). The stager
writes it into bank y mod 4 at address {slot, y[4:2], k}, and the block is
read from address {slot, by, bx} of all four banks. The feed carries pixel
p = 4y + x of the block in ``feed_data[24p+23:24p]``.

4.2 Block addresses
--------------------------------------------------------------------------------

``s_axis_tuser`` on beat 0 gives the bin's base address B. Block (bx, by),
with bx and by from 0 to 7, gets address B + by * PITCH + bx, modulo 2^24.
Any 24-bit B and any ``PITCH`` are allowed, and addresses wrap at 2^24
without error.

``etc_stager`` takes a bin's ``PITCH`` in the same cycle as the ``ENABLE``
decision that lets its beat 0 in. The register ``pitch_q`` (clock gate
``u_pitch_cg``) samples the core's ``PITCH`` (``config_pitch``) in every
cycle in which the next beat is a beat 0. In the same cycle the registered
``s_axis_tready`` takes the core's ``ENABLE`` (``config_enable``), and beat 0
is accepted one cycle after that decision. The bin's slot
takes ``pitch_q`` when beat 0 leaves the input register. A bin therefore
takes ``ENABLE`` and ``PITCH`` from one control transfer, also when the
reset-value transfer after ``presetn`` or any other transfer arrives around
its beat 0.

Blocks leave bin by bin in arrival order, and within a bin in raster order, by
row (by) and then by column (bx).

4.3 Framing errors
--------------------------------------------------------------------------------

``tlast`` ends a bin, and the beat after it is beat 0. A correct bin has
``tlast`` on beat 255 and on no other beat. The stager handles errors as
follows:

* A ``tlast`` on any beat before 255 drops the bin. No block of it leaves and
  its slot is freed.
* A beat 255 without ``tlast`` counts one error and sets ``TLAST_ERROR``
  when it arrives, and drops the bin. The stager then discards beats up to
  and including the next ``tlast``. If the source simply left out
  ``tlast``, the next ``tlast`` is that of the following bin, which is
  therefore lost too.
* Each dropped bin adds 1 to ``TLAST_ERRORS`` and sets the sticky
  ``STATUS.TLAST_ERROR``. The discard after a missing ``tlast`` counts no
  further error.
* After a core reset the next beat is taken as beat 0. The rest of a bin cut
  by the reset ends in a framing error at its ``tlast``, and the bin after it
  is aligned again.

The framing errors therefore cost at most the bin in error and the bin after
it. Every later correct bin is encoded normally.

4.4 APB errors
--------------------------------------------------------------------------------

An APB access to an address outside the register map, or with
``apb_paddr[1:0]`` not 0, completes in one cycle with ``apb_pslverr`` high. A
read returns 0 and a write changes nothing.

5 Schedule and throughput
================================================================================

5.1 Slots
--------------------------------------------------------------------------------

A tile spends exactly 512/L cycles on every block, one slot per cycle. Slot s
runs from 0 to 512/L - 1 and is ordered candidate first, then table, then
pixel group. With integer division, slot s serves

* candidate c = s / (64/L)
* table t = (s / (8/L)) mod 8
* pixel group g = s mod (8/L)

Pixel group g holds pixels gL to gL + L - 1 of the candidate's subblock, whose
8 pixels are numbered in ascending p. Lane l takes pixel gL + l. The order of
pixels within a table is not visible at the ports, because sums and index
positions do not depend on it.

The slots of each candidate are listed below for both values of L.

========== ================== ==================
Candidate  Slots, L = 2       Slots, L = 4
========== ================== ==================
0          0 to 31            0 to 15
1          32 to 63           16 to 31
2          64 to 95           32 to 47
3          96 to 127          48 to 63
4          128 to 159         64 to 79
5          160 to 191         80 to 95
6          192 to 223         96 to 111
7          224 to 255         112 to 127
========== ================== ==================

5.2 Skipped slots
--------------------------------------------------------------------------------

A slot is valid unless its candidate is differential and its flip's pair is not
valid. A skipped slot sends no operands to the lanes. The lanes and the
accumulator hold their registers, and the block still takes 512/L cycles.
``etc_sched`` sends the valid bit and the per-stage gate enables one cycle
ahead, as registered copies for each lane. The entries of a skipped candidate
keep stale values, which the packer ignores because the flip's delta-valid bit
travels with the block.

5.3 End-of-block strobe and pack snapshot
--------------------------------------------------------------------------------

``etc_sched`` raises the end-of-block strobe with slot 512/L - 1, whether that
slot is valid or not. The strobe passes through a delay line of T_EOB stages,
which brings it to ``etc_pack`` in the cycle after the block's last table
compare in ``etc_tacc``.

The pack snapshot is taken in two parts, because the current-block registers
are loaded again in the cycle after the last slot. The 4-bit and 5-bit levels
of both flips, both delta-valid bits and the block address are taken one cycle
after slot 512/L - 1. The eight best entries are taken with the strobe, as the
table of each candidate, its sixteen index bits and the four pair totals (the
sum of the two subblocks' best errors for each flip and mode, 22 bits each).
The snapshot holds 362 flops. Block n is packed from it while block n + 1 runs
in the lanes.

5.4 Latencies
--------------------------------------------------------------------------------

The pipeline latencies are named quantities, defined below. Each is constant
for a given L, and its value is taken from the RTL.

=============== ===============================================================
Quantity        Definition (``clk_core`` cycles)
=============== ===============================================================
T_START         From the cycle in which ``feed_valid`` is high at an idle
                tile's pins to slot 0 of that block. Value: 4.
T_PIPE          From a slot's cycle in ``etc_sched`` to the accumulation of
                its lane sum in ``etc_tacc``. Value: 8.
T_EOB           Stages of the end-of-block strobe's delay line, from slot
                512/L - 1 to the pack snapshot. Value: 9.
T_RESULT        From slot 0 of a block to its ``res_valid``. Value:
                512/L + 11, which is 267 at L = 2.
T_FIRST         From the cycle in which the stager reads the first block of a
                bin from the banks, with every tile idle and the output ready,
                to that block on ``m_blk_valid``. Value: 281 at L = 2. The
                read follows once beat 255 of the bin is written. At the
                ports, the first block's handshake on ``m_blk`` comes 284
                cycles after the handshake of beat 255 at L = 2.
=============== ===============================================================

A busy tile starts its buffered block 512/L cycles after the current one
started, or T_START cycles after the hand-off if that is later. Consecutive
results of one tile are therefore at least 512/L cycles apart.

5.5 Throughput
--------------------------------------------------------------------------------

Eight tiles in turn deliver one block every 64/L cycles, 16 pixels each. The
rates for both values of L are as follows.

===== ================== ================== ================ ==================
L     Cycles per block,  Cycles per block,  Pixels per cycle Mpixel/s at
      one tile           eight tiles                         1.081 GHz
===== ================== ================== ================ ==================
2     256                32                 0.5              540
4     128                16                 1.0              1,081
===== ================== ================== ================ ==================

The requirement is 0.5 pixel per cycle, 540 Mpixel/s, which carries
3840x2160 at 60 frames per second with 8% to spare. At L = 2 the banks see one
block read per 32 cycles, and at full input rate one write per 8 cycles. The
stager takes up to one beat per cycle and loses one cycle of input per block
read.

The testbench measures the rate in its throughput run, with input always
valid and output always ready. The steady-state window starts after the last
block of the first bin has left. Let N be the number of blocks that leave in
the window, t_first the cycle of its first block and t_last the cycle of its
last. The testbench prints ``FIGURE pixels_per_cycle`` followed by the value

    16 * (N - 1) / (t_last - t_first)

which counts the pixels of every block after the first over the cycles
between the first and the last. The specification's limit on this figure is
0.5.

6 Clock gating
================================================================================

Every clock gate is an ``etc_cg`` around ``ICGx1_ASAP7_75t_R``, with its test
enable on ``scan_en``, so every gate is open in ``shift``. Gate enables are
registered and come from the schedule or a valid bit one cycle ahead. No
single enable net reaches most of a tile's flops.

6.1 Root gate of the tile
--------------------------------------------------------------------------------

The root gate's enable, ``root_enable``, stops the whole tile except its
handshake and its slot counter. The root gate itself clocks the valid chains
of the lanes, the accumulator and the packer, and the schedule's
``root_clk`` registers. Every per-stage gate (section 6.3) and the current
block's gate take ``clk_core`` and AND ``root_enable`` into their own
enable. A gate latches its enable while its clock is low, so a stage gate so
enabled opens at the same edges as it would behind the root gate: the AND
equals the cascade, and every register of the tile sits behind one gate at
most. Release 1.0 cascaded the stage gates behind the root gate, two gating
levels, and its tree padded the one-gate branches to meet them (section
11.1). ``root_enable`` is high when any of the following holds:

* ``feed_valid`` is high at the tile's input
* the input buffer holds a block
* a block is current
* a valid bit is set in any lane stage, in the accumulator stages or in any
  packer stage
* the end-of-block strobe is in any stage of its delay line
* a result has not yet been sent on ``res_valid``
* the tile is in reset

The delay-line term keeps the clock running after the last slot. Without it, a
tile whose last block has flip 1's delta out of range would stop its clock once
slot 512/L - 1 has passed (slot 255 at L = 2). At that point no block is
current and every valid bit is 0, and the strobe would stay in its delay line,
so the block would never leave.

6.2 Pin-register gate
--------------------------------------------------------------------------------

The pin registers of ``feed_data`` and ``feed_addr``, 408 flops, have a gate
of their own, opened by ``feed_valid``. They load only on a hand-off and hold
between blocks.

6.3 Per-stage gates
--------------------------------------------------------------------------------

Each stage of each lane, and the accumulator, has its own gate, opened by the
valid bit of the slot that enters it, ANDed with ``root_enable`` (section
6.1). In idle and skipped slots these
registers hold their operands, so the datapath does not toggle. The pack
snapshot and the packer are enabled by the end-of-block strobe.

6.4 Gates of etc_top
--------------------------------------------------------------------------------

At the top, each wide register that loads only with a valid transfer has a
gate opened by that transfer:

* the stager's input register, by an accepted beat
* each write-buffer entry, by its load
* the read capture beside each bank, by a read in the cycle before
* each feed column stage, by a hand-off entering it
* each result path stage, by a result entering it
* each output queue entry, by its write

6.5 Gates and reset
--------------------------------------------------------------------------------

Every ``etc_cg`` enable, at both levels, is ORed with its domain's synchronized
reset. Every gated flop therefore sees clock edges while reset is active, and
every synchronous reset acts, whatever the state of the enables at power-up or
after scan shift.

7 Resets
================================================================================

7.1 Synchronizers
--------------------------------------------------------------------------------

Both resets are asynchronous inputs, active low. Each reset has an
``etc_reset_sync`` in its own domain and a second one in the other domain,
four in all. The copy in the other domain resets that domain's end of both
crossings. Every synchronized reset asserts as soon as its port falls and
releases on the second rising edge of its clock after the port rises. The
cycles from the port's rise to that edge are the reset's release cycles.
The four synchronizers hold the only flops with an asynchronous reset. Every
other flop resets synchronously, at each rising edge while its synchronized
reset is active. A tile's ``rst_n`` comes from a top register on the
synchronized core reset.

The synchronized reset also holds the handshake outputs of its domain low, in
the same cycle in which the port falls. The outputs fall through the
synchronizer's asynchronous clear, a path that is not timed, so a transfer at
the first rising edge after the port falls may still complete. It then counts
as completed before the reset.

7.2 Minimum lengths
--------------------------------------------------------------------------------

Each reset has the minimum length below. The reset must be long enough to
reach every pipeline and handshake that it clears.

=============== ================================ =============================
Reset           Minimum length                   What it must reach
=============== ================================ =============================
``rst_core_n``  16 ``clk_core`` cycles and at    The tiles through their reset
                least one ``pclk`` cycle         registers, the feed and
                                                 result pipelines, both ends
                                                 of both crossings
``presetn``     4 ``pclk`` cycles                The APB registers, both ends
                                                 of both crossings
=============== ================================ =============================

7.3 Ports during reset
--------------------------------------------------------------------------------

No port accepts a transfer while the logic behind it is in reset. The
handshake outputs behave as follows during each reset.

================== =============================== ============================
Output             During ``rst_core_n``           During ``presetn``
================== =============================== ============================
``s_axis_tready``  0 from the cycle in which the   Unchanged until the next
                   port falls, and after release   bin boundary after the
                   until one cycle after the       reset values arrive, then 0
                   refresh arrives (section 7.4)
``m_blk_valid``    0 from the cycle in which the   Unchanged. Blocks in the
                   port falls                      core finish and leave.
``apb_pready``     Unchanged. Accesses complete    0 from the cycle in which
                   with no wait state.             the port falls to the end
                                                   of the release cycles
``apb_pslverr``    Unchanged                       0
================== =============================== ============================

The first cycle after each reset behaves as follows:

* An APB access that starts in the first ``pclk`` cycle after ``presetn``
  rises falls in the release cycles. It waits and then completes.
* An APB access in the first ``pclk`` cycle after ``rst_core_n`` rises
  completes with no wait state.
* A beat offered in the first ``clk_core`` cycle after ``rst_core_n`` rises
  waits until the refresh has arrived with ``ENABLE`` = 1.

7.4 Core reset alone
--------------------------------------------------------------------------------

``rst_core_n`` alone has these effects:

* The stager, the slot state of the banks, the feeder, the tiles, the output
  queue, the core's counters, the sticky ``TLAST_ERROR`` and the core's copy
  of ``ENABLE`` and ``PITCH`` are cleared. The bin in progress and every
  block in the core are lost. The banks' contents are not cleared, and no
  word is read before it is written again.
* ``CTRL`` and ``PITCH`` keep their values. An APB write during the core's
  reset completes into the ``pclk`` copy.
* The ``pclk`` end of the status transfer resets too, so ``STATUS``,
  ``BLOCKS_OUT`` and ``TLAST_ERRORS`` read 0 until the first status transfer
  after the reset, which arrives within T_STATUS of the end of the release
  cycles.
* The ``pclk`` end of the control transfer holds a transfer pending through
  the reset. After the release it sends ``ENABLE`` and ``PITCH`` together.
  This is the refresh, and it arrives T_REFRESH cycles after the port rises.
* ``s_axis_tready`` stays low until the refresh arrives, and rises one cycle
  later if ``ENABLE`` is 1. No bin starts before the refresh, so none takes
  the reset value of ``PITCH``.
* The next beat is taken as beat 0.

7.5 APB reset alone
--------------------------------------------------------------------------------

``presetn`` alone has these effects:

* ``CTRL`` and ``PITCH`` return to 0. The ``pclk`` copies of ``STATUS``,
  ``BLOCKS_OUT`` and ``TLAST_ERRORS`` read 0 until the first status transfer
  after the reset, which arrives within T_STATUS of the end of the release
  cycles.
* ``apb_pready`` stays low until the end of the release cycles. An access
  made in that time waits and takes effect afterwards. A write therefore
  never completes while the registers still sample reset.
* The core's end of both crossings resets with the ``clk_core`` copy of
  ``presetn``, and the sticky ``TLAST_ERROR`` is cleared. A framing error
  while the ``clk_core`` copy of ``presetn`` is active is counted in
  ``TLAST_ERRORS`` but does not set ``TLAST_ERROR``. After the release
  exactly one control transfer follows. It carries the reset values, and the
  core holds them within T_CTRL of the end of ``presetn``'s release cycles.
* The core takes no new bin once ``ENABLE`` = 0 has arrived. A bin already
  started is accepted to its end with the ``PITCH`` that it took at its
  beat 0 (section 4.2), and every block in the core finishes and leaves.
* The core's counters continue.

7.6 Both resets
--------------------------------------------------------------------------------

Both resets together, in either order or overlapping, leave every control
register, counter and handshake at its reset value. After both have released,
one control transfer delivers ``ENABLE`` = 0 and ``PITCH`` = 0, and
``s_axis_tready`` stays low until software sets ``ENABLE``. The order in which
the two resets release is free and gives the same end state.

8 Clock-domain crossings
================================================================================

8.1 Scheme
--------------------------------------------------------------------------------

Values cross between ``pclk`` and ``clk_core`` only in two toggle-handshake
transfers with held data, each an ``etc_handshake``. No multi-bit bus crosses
freely. The sender loads its held-data register and toggles its request. The
receiver passes the request through an ``etc_sync2``. On a change, it takes
the held data in that cycle and returns the toggle as its acknowledge. The
sender passes the acknowledge through an ``etc_sync2``, and only then may it
load new data. The held data is therefore stable whenever the receiver can
sample it.

Each end of both transfers resets with either reset. A reset of one domain
alone therefore puts both ends of each handshake in their reset state, and
the next transfer completes normally.

8.2 Transfers
--------------------------------------------------------------------------------

The two transfers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Transfer
     - Direction
     - Held data
     - Sent
   * - Control
     - ``pclk`` to ``clk_core``
     - A clear of ``TLAST_ERROR``, ``ENABLE`` and ``PITCH[23:0]``, 26 bits
     - After each write to ``CTRL`` or ``PITCH``, after a write of 1 to
       ``STATUS.TLAST_ERROR``, and once after the release of either reset
   * - Status
     - ``clk_core`` to ``pclk``
     - ``BUSY``, ``SLOTS_FULL``, ``TLAST_ERROR``, ``BLOCKS_OUT[31:0]`` and
       ``TLAST_ERRORS[31:0]``, 67 bits
     - Continuously, each as soon as the previous one is acknowledged

Each control transfer carries the values of both registers at the time it is
sent. A write during a transfer is sent in the next one, and the core ends
with the last written values. ``ENABLE`` and ``PITCH`` act at the next bin
boundary after they arrive. The sticky ``TLAST_ERROR`` is kept in the core. A
clear that arrives in the same cycle as a new framing error leaves it set.

8.3 Latencies
--------------------------------------------------------------------------------

The crossing latencies are named quantities, defined below. T_STATUS is fixed
by the Sarcolite-ETC interface. The bounds of the other two follow from two
``pclk`` cycles and three ``clk_core`` cycles of synchronization each way, and
were checked by a reset and write sweep on the RTL at ``pclk`` phases 0.25 ns
apart.

=============== ===============================================================
Quantity        Definition
=============== ===============================================================
T_CTRL          ``clk_core`` cycles from the ``pclk`` edge that completes a
                write of ``CTRL`` or ``PITCH`` to the first ``clk_core`` edge
                at which the core holds the written values, with one control
                transfer in flight at the write. Value: at most 26. A sweep
                of 120 resets and writes at 0.25 ns steps measured 8.4 to
                25.6. These values hold at the ``func`` periods.
T_STATUS        Age of the ``STATUS``, ``BLOCKS_OUT`` and ``TLAST_ERRORS``
                values read on APB. Value: at most 16 ``pclk`` cycles.
T_REFRESH       ``clk_core`` cycles from the rise of ``rst_core_n`` to the
                first edge at which the core holds the refreshed ``ENABLE``
                and ``PITCH``. Value: at most 21. The same sweep measured
                14.0 to 20.1. These values hold at the ``func`` periods.
=============== ===============================================================

A bin whose beat 0 arrives T_CTRL cycles or more after a write's completion
uses the written values. For a bin whose beat 0 arrives earlier, old or new
values may apply, but ``ENABLE`` and ``PITCH`` always come from the same
transfer.

9 Power and physical targets
================================================================================

9.1 Power runs
--------------------------------------------------------------------------------

Power is standard-cell power only, with the SRAMs left out. It is taken at the
typical corner from the final netlists with extracted parasitics, using the
activity of three testbench runs. Each run lasts under 50,000 ``clk_core``
cycles, with ``ENABLE`` set and the output always ready. The runs are given
below.

=============== ======================= =====================================
Run             Input                   Length
=============== ======================= =====================================
Full rate       One beat per 8 cycles,  18 bins, about 39,000 cycles
                0.5 pixel per cycle
Quarter rate    One beat per 32 cycles  5 bins, about 43,000 cycles
Idle            No beats                Under 50,000 cycles
=============== ======================= =====================================

At quarter rate each tile works about 2,048 of the 8,192 cycles of a bin. Its
root gate is closed for the rest, and its per-stage gates are closed in
skipped slots.

``make power-ratio`` (``scripts/power_ratio.py``) takes the three figures
from ``signoff``'s power check at TT, one run each. At the top, the check's
total less its macro power (the tiles and the banks) is the top's
standard-cell power. Each tile copy's standard-cell power is the tile's own
power check on the same bench run, whose activity is that of ``u_tile0`` in
the top's testbench, and it is counted eight times. The measured figures are
given below.

=============== ============ ============== ===============================
Run             Power        Share of full  Run
=============== ============ ============== ===============================
Full rate       39.74 mW     100%           Top run 32 and tile run 14
Quarter rate    13.00 mW     32.70%         Top run 32 and tile run 14
Idle            4.69 mW      11.80%         Top run 32 and tile run 14
=============== ============ ============== ===============================

Every tile copy is counted with ``u_tile0``'s activity, so the figures do not
show the differences between the copies' schedules within a bin.

9.2 Targets
--------------------------------------------------------------------------------

Sign-off measures the block against the targets below.

================================ ==============================================
Target                           Limit
================================ ==============================================
Throughput                       At least 0.5 pixel per cycle
                                 (``FIGURE pixels_per_cycle``)
Idle standard-cell power         At most 15% of full rate
Quarter-rate standard-cell power At most 40% of full rate
SLVT cells                       At most 32% of all placed cells, over the
                                 final netlists of both levels with each tile
                                 copy counted. LVT is unrestricted.
Static IR drop, per rail         At most 3% in all (21 mV at 0.70 V): 2.0% at
                                 the top to the tiles' pins, 1.0% inside a
                                 tile
SRAM power for IR analysis       2.5 mW per ``fakeram_256x128``
Cells                            Tile 22,000 planned, top 13,000 planned,
                                 189,000 placed in all
================================ ==============================================

Flops and clock buffers are RVT. Tiles route on M1 to M6, and the top routes
signals up to M7, with M8 and M9 for power.

10 Floorplan
================================================================================

``etc_top`` is a 447.228 x 209.25 um die. Two rows of four tiles lie on its
north and south core edges, and the spine between them holds the banks and
the top's logic. The flow's scripts size both outlines from the synthesized
areas, so they are fixed for a given netlist. Each position, count and
utilization below names the run whose layout gives it.

10.1 Tile outline
--------------------------------------------------------------------------------

The tile is 2:1 with its long edge horizontal. Its outline is sized from the
cell area after the scan swap at 62% utilization, counted as cells and taps
over the core. With a margin of 1.08 um (four rows, twenty sites) on each
side, a die of height H has a core of (2H - 2.16) x (H - 2.16) um. The
lowest height in whole rows whose core reaches the area needed at 62% is
52.11 um (193 rows). The terms are given below (``flow/etc_tile/config.mk``).

=============================== ==============================================
Term                            Value
=============================== ==============================================
Cells after the scan swap       3,130.7 um2: 22,189 cells, the 2,973 flops
                                counted as ``SDFHx1``
Taps                            22 um2, 744 cells
Core at 62%                     5,085 um2
Core (``CORE_AREA``)            102.06 x 49.95 um, 1,890 sites by 185 rows,
                                5,097.9 um2
Die (``DIE_AREA``)              104.22 x 52.11 um, 5,430.9 um2
Die-area limit                  5,450 um2
=============================== ==============================================

Utilization is 61.83% after the scan swap and taps and 63.52% on the routed
tile, which adds hold and repair buffers (tile run 14, flow and
sign-off).

10.2 Top outline
--------------------------------------------------------------------------------

``flow/etc_top/floorplan.tcl`` sizes the top from its synthesized netlist
before the floorplan is initialized. The core is four tiles and three
channels wide. The spine is as tall as 56% utilization asks, counted as the
top's cells after the scan swap, the banks and the tile outlines over the
core. The terms of top run 32's floorplan are given below.

=============================== ==============================================
Term                            Value
=============================== ==============================================
Top cells after the scan swap   3,065.2 um2: 16,872 cells, the 6,153 flops
                                counted as ``SDFH``
Banks                           4 x 16.72 x 84 um = 5,617.9 um2
Tile outlines                   8 x 104.22 x 52.11 um = 43,447.2 um2
Core at 56%                     52,130.3 / 0.56 = 93,090 um2
Column pitch                    114.048 um, the largest multiple of 0.432 um
                                not above a tile's width plus 10 um. 0.432 um
                                is the least common multiple of the 0.054 um
                                site and the 0.048 um M5 track, so the pins
                                of every copy land on the tracks.
Channel                         9.828 um
Core width                      3 x 114.048 + 104.22 = 446.364 um
Spine                           93,090 / 446.364 - 2 x 52.11 = 104.33 um,
                                rounded up to 387 rows: 104.49 um. The
                                minimum is 96.12 um (the 84 um banks and 6 um
                                of rows above and below).
Core (``CORE_AREA``)            446.364 x 208.71 um, 93,160.6 um2, 55.96%
Die (``DIE_AREA``)              0.432 um margin east and west, one row
                                (0.27 um) north and south: 447.228 x
                                209.25 um, 93,582.5 um2
Die-area limit                  95,300 um2
=============================== ==============================================

Utilization is 56.15% after the scan swap and taps at the floorplan, 56.46%
after placement (top run 32, floorplan check) and 56.96% on the routed top
(top run 32, sign-off).

10.3 Tiles and channels
--------------------------------------------------------------------------------

``flow/etc_top/macros.tcl`` places each tile by the number in its name. Tile
k lies in column k mod 4. The north row is mirrored about the x axis (MX), so
its pins face south to the spine. The south row is unrotated (R0), with its
pins north. Mirroring keeps the pins' west-to-east order, so one abstract
serves both rows. The origins in top run 32 are listed below.

============ ====== =========== ============ ============
Instance     Row    Orientation x (um)       y (um)
============ ====== =========== ============ ============
``u_tile0``  North  MX          0.432        156.870
``u_tile1``  North  MX          114.480      156.870
``u_tile2``  North  MX          228.528      156.870
``u_tile3``  North  MX          342.576      156.870
``u_tile4``  South  R0          0.432        0.270
``u_tile5``  South  R0          114.480      0.270
``u_tile6``  South  R0          228.528      0.270
``u_tile7``  South  R0          342.576      0.270
============ ====== =========== ============ ============

The six channels are 9.828 um wide, within the 10 um limit. They carry
routing only. Above a tile the top has only M7 for signals, and M7 runs
north to south. A cell in a channel would need a horizontal step over a tile
to reach its pins, which no layer offers. The rows of both tile bands are
therefore removed and each channel holds a placement blockage.
``flow/etc_top/spine_cells.tcl`` moves any cell that the placer or the
resizer leaves over a tile or in a channel to the nearest spine edge, before
legalization.

10.4 Spine
--------------------------------------------------------------------------------

The spine is 104.49 um tall, from y = 52.38 to 156.87 um. Its contents are
listed below. Each position is the 10th to 90th percentile of the group's
flops in run 19.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 16 34

   * - Group
     - Flops
     - x (um)
     - y (um)
     - Placement and reason
   * - Banks ``u_bank0`` to ``u_bank3``
     - --
     - 19.232, 43.952, 68.672 and 93.392, each 16.72 wide
     - 62.64 to 146.64
     - R0, side by side under column 0 and centred in the spine. Each has an
       8.0 um channel for its M4 pins on its west edge. The read and write
       buses stay within column 0, so only the feed and the results run
       along the spine (DR-9).
   * - Stager input register
     - 128
     - 1.9 to 3.5
     - 93.8 to 145.7
     - In the 10.8 um stager strip at the west edge, level with the data
       pins
   * - Stager write buffer
     - 417
     - 5.0 to 16.2
     - 94.1 to 148.4
     - In the strip and bank 0's pin channel
   * - Bank write-data registers
     - 4 x 128
     - 15.5 to 17.9, 39.2 to 42.6, 64.8 to 67.3, 87.3 to 91.1
     - 104.9 to 134.9
     - In each bank's pin channel
   * - Read capture
     - 384
     - 14.3 to 90.7
     - 64.4 to 96.0
     - Between the banks
   * - Feed stage, column 0
     - 408
     - 14.3 to 90.6
     - 64.1 to 99.5
     - Beside the read capture
   * - Feed stage, column 1
     - 408
     - 32.2 to 181.7
     - 126.0 to 153.8
     - Between the stage before it and its tiles' feed pins
   * - Feed stage, column 2
     - 408
     - 130.4 to 190.9
     - 55.8 to 81.7
     - As column 1
   * - Feed stage, column 3
     - 408
     - 263.3 to 357.7
     - 142.4 to 152.7
     - As column 1
   * - Result path, north row
     - 4 x 89
     - 105.5 to 434.0
     - 148.6 to 155.4
     - One stage a column along the spine's north edge, each between its
       tiles' result pins and the stage after it toward the output queue
   * - Result path, south row
     - 4 x 89
     - 90.7 to 434.3
     - 53.6 to 65.7
     - The same along the south edge
   * - Output queue, 16 entries
     - 1,408
     - 406.6 to 440.8
     - 74.7 to 130.0
     - Under column 3 at the east edge, around the block output pins
   * - APB
     - 325
     - 195.0 to 232.8
     - 140.0 to 152.7
     - Under the middle north channel, which holds the APB pins

A tile's feed pins take the west 80% of its edge (section 10.5). The placer
sets each feed stage between the stage before it and those pins, so the
stages of columns 1 to 3 lie up to one column west of the tiles that they
feed. Top run 16's global route counts 622 to 732 nets across each column
boundary inside the spine, against 6,516 horizontal tracks on M2, M4 and M6
(``runs/etc_top/run16_column_crossings.txt``). Top run 32's global route has
no overflow.

10.5 Pins
--------------------------------------------------------------------------------

``flow/etc_top/pins.tcl`` places the top's 371 signal pins by interface, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata[127:0]``
     - West
     - M4
     - y = 101.87 to 138.44. Bit i lies level with the banks' ``wd_in[i]``,
       so the write bus runs straight east.
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,
       ``s_axis_tuser[23:0]``, ``rst_core_n``
     - West
     - M4
     - y = 93.52 to 101.29, below the data
   * - ``m_blk_*``, 90 pins
     - East
     - M4
     - y = 91.79 to 117.42, centred on the axis
   * - ``clk_core``
     - North
     - M5
     - x = 223.452, 0.162 um west of the die's centre line (223.614), in
       the channel between ``u_tile1`` and ``u_tile2`` (x = 218.70 to
       228.53). Release 1.0 had it on the west edge at y = 104.604, on the
       spine's axis.
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``
     - North
     - M5, M7
     - x = 219.71 to 227.41, either side of ``clk_core``, above the same
       channel
   * - Scan chains 0 to 3, 8 to 11, 16 and 17
     - North
     - M5, M7
     - x = 108.54 to 110.69, above the channel between ``u_tile0`` and
       ``u_tile1``
   * - Scan chains 4 to 7, 12 to 15, 18 and 19
     - North
     - M5, M7
     - x = 336.77 to 338.75, above the channel between ``u_tile2`` and
       ``u_tile3``
   * - ``VDD``, ``VSS``
     - --
     - M9
     - No port in the database. The bumps feed the M9 straps (section 10.8).

A north pin's net drops down a channel into the spine, because over a tile
the top has only M7. The north pins use every third M5 and M7 track and keep
0.2 um clear of the power straps.

``flow/etc_tile/pins.tcl`` places the tile's 506 signal pins on M5 on its
north edge, one every 4 tracks (0.192 um), in the order below. The feed
arrives from the west and the results leave to the east. The clock and reset
sit at the middle, and chain 0 runs through the tile's west half and chain 1
through its east half. Positions are in the tile's own coordinates.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Pins, west to east
     - x (um)
   * - ``scan_in[0]``, ``scan_en``, ``feed_valid``, ``feed_addr[23:0]``,
       ``feed_data[191:0]``
     - 3.61 to 45.47
   * - ``scan_out[0]``, ``clk_core``, ``rst_n``, ``scan_in[1]``
     - 45.66 to 46.24
   * - ``feed_data[383:192]``
     - 46.43 to 83.10
   * - ``feed_ready``, ``res_valid``, ``res_addr[23:0]``,
       ``res_data[63:0]``, ``scan_out[1]``
     - 83.29 to 100.57

The tile's supply pins are its ten VDD and ten VSS straps on M6.

10.6 Routing layers
--------------------------------------------------------------------------------

The layers of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Level
     - Signals
     - Power
     - Measured
   * - ``etc_tile``
     - M2 to M6, and M1 inside cells
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     - No signal wire above M6 (tile run 14, sign-off)
   * - ``etc_top``
     - M2 to M7. Over the tiles only M7.
     - M1 and M2 rails, M5 and M6 in the spine, M7 over the whole die, M8
       and M9 mesh, fed on M9
     - No signal wire above M7. 1,721.5 um of the 531,800.9 um of signal
       wire is on M7 (top run 32, sign-off).

10.7 Power grid
--------------------------------------------------------------------------------

The tile's grid (``flow/etc_tile/pdn.tcl``) keeps the kit's 5.4 um strap
pitch over the whole core, since its share of the static drop is 1.0%. Its
layers are listed below. The gap is the space between the VSS and VDD straps
of a pair.

====== ========== ========== ========== ========== ======== ======================
Layer  Direction  Width (um) Pitch (um) Gap (um)   Per net  Role
====== ========== ========== ========== ========== ======== ======================
M1, M2 Horizontal 0.018      0.54       --         93       Rails on the rows
M5     Vertical   0.12       5.4        0.072      19       Straps
M6     Horizontal 0.288      5.4        0.096      10       Straps, supply pins
====== ========== ========== ========== ========== ======== ======================

The top's grid (``flow/etc_top/pdn.tcl``, with the M5 and M7 patterns in
``flow/etc_top/config.mk``) is listed below. Positions are die coordinates,
and the counts are those of run 19.

.. list-table::
   :header-rows: 1
   :widths: 8 12 9 9 24 12 26

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Position (um)
     - Per net
     - Role
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - On the rows
     - --
     - Rails in the spine
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - VSS at x = 0.732, VDD 0.192 east
     - 83
     - In the spine and the channels. They reach the banks' M4 supply pins.
   * - M6
     - Horizontal
     - 0.288
     - 10.8
     - Gap 0.096
     - 10 across the spine
     - Half the kit's density, because the feed runs east on M6
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - VSS at x = 2.7, VDD 5.4 east
     - 41 VDD, 42 VSS
     - Whole die. Over a tile they land on its M6 supply pins.
   * - M8
     - Horizontal
     - 1.6
     - 10.0
     - VSS at y = 2.0, VDD at y = 7.0
     - 21
     - Mesh
   * - M9
     - Vertical
     - 1.6
     - --
     - Three straps 6 um apart under each bump column, VDD at x = 25 + 50i
       and VSS at x = 50 + 50i
     - 27 VDD, 25 VSS
     - Bump straps

The vias from M6 to M7, in the spine and onto the tiles' pins, use a cut
pitch of 0.078 um, and those from M8 to M9 a cut pitch of 0.114 um. The
kit's deck accepts these on the wide straps. The other vias use the
generator's defaults. The banks' M4 supply pins connect to the M5 straps
above them, inside a 0.54 um halo.

10.8 Supply feed and static IR drop
--------------------------------------------------------------------------------

The IR analysis assumes the GPU's bump field. VDD bumps lie at (25 + 50i,
25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, each under a 16 um
pad. ``scripts/bump_sources.py`` feeds each M9 strap under a pad at three
points 6 um apart. Over top run 32's floorplan this gives 36 VDD bumps with
324 points and 32 VSS bumps with 288 points (``signoff/etc_top.bumps.toml``).
The tile is fed where the top's M7 straps land on its M6 pins: 90 VDD points
from ``u_tile7`` and 100 VSS points from ``u_tile4``, the copies that give
each net its largest drop inside the tile (``signoff/etc_tile.bumps.toml``).
``make bumps-check`` compares both files with a fresh generation, and passes
in top run 32's build.

The 3% limit per rail, 21 mV at 0.70 V, is shared between the levels as
below, since their drops add.

================================ ====== ============ ============ ===========================
Level                            Share  VDD          VSS          Run
================================ ====== ============ ============ ===========================
``etc_top``, to the tiles' pins  2.0%   1.09%        1.07%        Top run 32, sign-off.
                                        (7.66 mV)    (7.46 mV)    Estimate.
``etc_tile``                     1.0%   0.28%        0.29%        Tile run 14, fed at the
                                        (1.96 mV)    (2.00 mV)    top's M7 landings
Both                             3%     1.38%        1.35%
================================ ====== ============ ============ ===========================

The top's figures are estimates. The tiles enter as their abstract, each
drawing tile run 14's 4.53 mW at its supply pins. Each bank draws the
3.04 mW of its typical-only view plus the 2.5 mW that the analysis assumes
for an SRAM. The top's total is the workload's 61.88 mW at TT (top run 32).

11 Clocking
================================================================================

Both levels take ``clk_core`` at one port and build their own trees. The tile
is hardened with its tree, so the top drives each tile's clock pin early by
the tile's own insertion delay. ``pclk`` clocks only the APB registers of the
top and has a tree of its own. Insertion and skew figures below are measured
by ``make clock-report`` on the named run, at each corner, with arrivals
midway between the early and the late derate.

11.1 Tile tree
--------------------------------------------------------------------------------

The tile's tree is built by hand in ``flow/etc_tile/pre_cts.tcl`` with the
procedures of ``flow/common/clock_tree.tcl``, on RVT buffers, with clock
wires estimated on M5. Every register sits behind one gate at most (section
6.1), and every gated register is four buffers and one gate from the port:

- Each gate moves to the centre of its registers before any buffer is
  placed.
- ``clk_core`` drives one BUFx16f at the pin. It drives one BUFx12 for each
  of four strips of gates of equal count along the tile's long side, each at
  the centre of its gates, and those drive the gates.
- Below each gate, one buffer stands at the gate (BUFx24 where it feeds more
  than six leaves, else BUFx12) and drives one BUFx16f leaf at the centre of
  each part of at most 32 registers. Parts are cut in halves along the longer
  side of their box.
- The 14 registers that no gate feeds (``reset``, ``handoff`` and the rest of
  the handshake) are port registers. They take a branch of their own from
  the pin's buffer, which ``flow/etc_tile/post_cts.tcl`` pads with BUFx4
  cells until their mean lies no more than 8 ps before the mean of all
  registers at the slow and the fast corner (four cells in tile run 14).
  No other branch carries a delay cell.

The tree builder is given only the port's net, which then has one load, and
adds nothing. Release 1.0 used the tree builder: it reached the 29 gates
through as many levels as the registers, cascaded the stage gates behind
the root gate and padded the one-gate branches with up to seven delay
buffers to meet them.

========== ========= ========= ========== ========= ======== ==============================
Corner     Registers Min (ps)  Mean (ps)  Max (ps)  Skew     Run
========== ========= ========= ========== ========= ======== ==============================
SS         2,973     197.3     231.8      273.0     75.7     Tile run 14, ``make
                                                             clock-report``
TT         2,973     143.2     167.4      199.7     56.6     Tile run 14
FF         2,973     109.1     130.8      158.8     49.7     Tile run 14
SS (1.0)   2,973     376.9     409.5      436.2     59.3     Tile run 5
========== ========= ========= ========== ========= ======== ==============================

These arrivals count from the port driven by a BUFx2, as the tile's
constraints set it. The tile's reference register,
``g_lane[0].u_lane.square[100]$_DFF_P_``, arrives 210.8, 151.2 and 117.5 ps
after the pin at SS, TT and FF without that driver
(``build/flow/etc_tile/abstract/etc_tile_<corner>.clock``, written with the
views), the insertion that the top allows for at each tile pin. Sign-off's
``clocks`` reads a port skew of 24.9 ps at SS against 46.25 ps and a
clock-pin slew of 34.4 ps at TT against 60 ps (tile run 14).

11.2 Top tree
--------------------------------------------------------------------------------

``clk_core`` enters at the north edge at the die's centre (section 10.5).
The top's tree is built by hand in ``flow/etc_top/pre_cts.tcl`` with
``clock_spine_tree`` and ``clock_leaf_trees`` of
``flow/common/clock_tree.tcl``; the tree builder builds only ``pclk`` and
its gate's net. There is no delay line.

- The trunk. The port drives a BUFx16f at the pin, at the north edge of the
  spine. It drives a BUFx24 on the spine's axis at the die's centre, which
  drives two BUFx16f halfway to the columns either side; each of those
  drives the BUFx16f of its two columns, at the columns' centres on the
  axis. Every column buffer stands three buffers from the pin's, over equal
  wire. A spot inside a bank moves east of it.
- The groups. Each of the 48 ``clk_core`` gates, and each leaf of the 302
  registers that no gate feeds, joins the column buffer nearest in x through
  a BUFx12 group buffer of at most eight loads.
- Below each gate, three levels: a buffer at the gate (BUFx24 where it feeds
  more than six leaves, else BUFx12), BUFx16f buffers over parts of at most
  four leaves, and BUFx16f leaves of at most 32 registers. The ungated
  registers stand as deep, with one cell in the gate's place.
- Level. Each leaf of a gate takes, of BUFx8 to BUFx24, the size that brings
  its registers' mean arrival at SS nearest the latest leaf's of the same
  gate (``clock_leaf_balance``). Each ungated part's head, the cell in the
  gate's place, takes one of the buffers or the kit's HB delay cells, and its
  middle buffer a size, so that the part's mean meets the gated registers'
  mean at SS within 5 ps (``clock_ungated_balance``). These heads are the
  only delay cells of the top's tree; each stands for one gate, not for a
  line of them.

After the tree, ``flow/etc_top/post_cts.tcl`` moves far leaf drivers
(``clock_leaf_move``), lifts a gated branch more than 40 ps before the mean
(``clock_branch_lift``), and the port registers' gates (the stager's input
register and the output queue's output word) from 15 ps before it, and
hangs the banks (section 11.4) and the tiles (section 11.3) on the tree.
No group, part or leaf spans more than 40 um (half perimeter). The trials
at the tree step that shaped these rules are top run 30
(``runs/etc_top/run30.rst``).

The register arrivals of the tree in top run 32 are given below
(``make clock-report``, ``runs/etc_top/run32_clock_report_*.txt``).

========== ========== ======= ========= ========== ========= ========
Clock      Corner     Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew
========== ========== ======= ========= ========== ========= ========
clk_core   SS         5,998   422.9     462.7      566.3     143.4
clk_core   TT         5,998   306.0     337.1      430.5     124.4
clk_core   FF         5,998   239.0     265.1      351.2     112.1
pclk       SS         163     200.6     206.3      227.0     26.4
pclk       TT         163     135.8     140.4      154.9     19.0
pclk       FF         163     99.2      103.2      114.1     14.9
========== ========== ======= ========= ========== ========= ========

Sign-off's ``clocks`` reads a clock-pin slew of 37.1 ps at TT against 60 ps
(0 of 6,161 pins over) and a ``clk_core`` port skew of 27.8 ps at SS against
46.25 ps, at ``u_stager.in_user[4]`` (top run 32).

11.3 Tile clock pins
--------------------------------------------------------------------------------

Each tile's clock pin hangs on the trunk's pin buffer or its centre buffer
through a chain of taps (BUFx16f where they stand more than 30 um apart,
else BUFx8), the first at that buffer, the rest evenly
along an L across the spine to the pin's level and then along the spine's
edge, so that no tap drives more than one span of at most 70 um and the
way to a pin below the banks runs beside them. The last tap is the size
that serves the margin below best (design review CK-4).

The target at each corner is the mean arrival of the column-stage flops that
drive the tile's feed inputs, less the tile's insertion to its reference
register (section 11.1, read from ``etc_tile_<corner>.clock`` beside the
views), plus an offset that centres the interface skew between its bounds
(design review CK-1):

- With d the nominal skew, the tile pin plus the tile's insertion to its
  reference less the top register, and m = 5% of (tile pin + top register
  - reference insertion), the derate that no reconvergence credit removes,
  the inputs' hold side reads d + m against the bound H of section 11.5 and
  their setup side d - m against -81 ps. The window for d is
  [-81 + m, H - m], whose middle (H - 81) / 2 does not depend on m:
  -16.3 ps at SS and -34.7 ps at FF.
- The chain is first set at the slow corner's target. Wire delay shrinks
  less than cell delay from SS to FF, so a chain on target at SS comes late
  at FF; each chain then takes, of its length and up to two taps less or
  more, the length whose least margin to the bounds over SS and FF is
  largest.

The chains and the routed arrivals of the tile clock pins in top run 32 are
given below (``runs/etc_top/run32_clock_macros.txt`` and
``make clock-report``). The lead is the register tree's mean arrival at SS
less the pin's.

=========== ================ ===== ========= ========= ========= =========
Instance    Source buffer    Taps  SS (ps)   TT (ps)   FF (ps)   Lead, SS
=========== ================ ===== ========= ========= ========= =========
``u_tile0`` Pin              5     270.9     198.5     156.5     191.8
``u_tile1`` Centre           5     320.8     225.7     171.5     141.9
``u_tile2`` Centre           4     259.8     186.3     144.7     202.9
``u_tile3`` Pin              6     283.7     205.3     160.4     178.9
``u_tile4`` Pin              5     285.0     212.6     169.3     177.7
``u_tile5`` Centre           5     322.9     227.8     173.4     139.8
``u_tile6`` Centre           4     253.3     181.0     140.1     209.4
``u_tile7`` Pin              4     262.4     196.1     156.0     200.3
=========== ================ ===== ========= ========= ========= =========

The chains are tuned on placement parasitics at the tree step. The routed
pins stand 8.8 to 40.8 ps earlier at SS than that estimate, and the
column-stage flops that feed ``u_tile3``, ``u_tile5`` and ``u_tile7`` spread
by 53.0, 43.0 and 52.5 ps at FF in it, beyond the 40 ps of design review
CK-1 (top run 32).

11.4 Banks
--------------------------------------------------------------------------------

Each bank's clock pin hangs on the register tree through a chain of BUFx8
cells, BUFx16f where its taps stand more than 30 um apart, along the same L
as the tiles' chains. Its target at the slow corner is the mean arrival of the flops that
drive the bank's inputs, less 25 ps (``TOP_BANK_LEAD``), because the banks'
inputs need about 50 ps of hold. The chain starts at the ungated tree buffer
within 160 um whose estimated arrival, with 0.5 ps a um of wire, lies nearest
the target without passing it. Every chain has at least one cell, and its
first cell stands at that tree buffer, so that the tree's net carries one
buffer input and not the wire to the bank. In top run 24 the chains had no
such floor: ``u_bank1`` and ``u_bank2`` hung straight on the upper tree net
``clknet_2_0_0_clk_core_regs``, which then carried 114 fF with a 544 ps
slew, and the two banks came 123 and 136 ps after their targets at SS. Hold
repair at the tree step then faced -58.3 ns of hold TNS, mostly on the
banks' write data. The same placement with the floor (trial variant r25a,
from top run 24's placed database) put the banks -8 to +35 ps from their
targets and left -20.4 ns of hold TNS at the tree step. In top run 32 the
bank clock pins arrive at 402.8 to 452.2 ps at SS, 10.5 to 59.9 ps before
the register tree's mean (``make clock-report``). The banks' view is
typical only, so bank arrivals and bank paths are estimates.

11.5 Interface budget
--------------------------------------------------------------------------------

The tile's port budgets (``constraints/etc_tile.sdc``) count from its
reference register, the register nearest the mean clock arrival. The tile's
own sign-off takes that register's clock early where a budget names the
earliest change (input ``-min``, output ``-max``) and late where it names
the latest arrival (input ``-max``), and it covers the path from the
reference to each of its own registers with its own 5% derates. The top
covers the rest, and flat timing checks that it does.

Skew at the interface is the tile's time less the clock arrival at the top
register of the path. The tile's time is the clock arrival at the tile's
reference register, derated inside the tile as the tile's sign-off takes
it, and up to the tile's clock entry as the flat check takes it:

- on the inputs' hold side and the outputs' setup side, the tile's clock
  entry late and the reference's internal part early;
- on the inputs' setup side and the outputs' hold side, the reverse.

The top register takes the other derate. No reconvergence credit is taken
for the clock path that both share, so each figure carries 5% of that path
on both sides. ``make flat-timing`` measures the skew over the top registers
of the worst setup and hold path to each interface endpoint, at every
corner, and judges it against the bounds below. It reads the name of the
tile's reference register at each corner and mode from the constraints that
the tile's sign-off applied, and fails where they are missing. It also
judges setup and hold slack at every endpoint of the flat design, the
interface ones included: a bound on skew implies flat slack only where the
top's path is no longer than the one that the bound assumes (design review
C-16).

========= ====== ====== ========== ==========================================
Direction Side   Corner Bound      Derivation
========= ====== ====== ========== ==========================================
In        Hold   SS     <= +48.4   The tile takes an input no earlier than
                                   20 ps after its reference. The top
                                   register changes the input after its
                                   early clock to QN into 1 fF, 68.4 ps.
In        Hold   TT     <= +25.1   Clock to QN 45.1 ps
In        Hold   FF     <= +11.6   Clock to QN 31.6 ps
In        Setup  every  >= -81     The 300 ps input budget holds 81 ps
                                   beyond the top's 219 ps column path.
Out       Setup  every  <= +118    The 300 ps output budget holds 118 ps
                                   beyond the top's 182 ps capture path.
Out       Hold   every  none       The top times its own capture and holds
                                   it with its own hold cells.
========= ====== ====== ========== ==========================================

The top's column path of 219 ps at SS is clock to QN of SDFHx1 into 2 fF
(82 ps) and two BUFx4 stages over 100 um with 10 fF each (127 ps), with the
5% late derate (10 ps). The capture path of 182 ps is the same two stages,
the SDFHx1 setup of 46 ps and 9 ps of derate.

Until commit eb7974f the skew was taken at the tile's own registers, with
the tile's internal part derated as the flat check takes it, and the hold
bounds took 5 ps off for pin registers before the mean. That measure counts
the tile's internal 5% twice, once in the skew and once in the tile's own
sign-off: at FF the clock of ``u_pack.snap_index[36]``, a register near the
mean, arrives at 195.6 ps early and 226.8 ps late in the tile's own timing
(tile run 8), a spread of 31.2 ps. The change had a review on the
requirements and the changed plan (design review C-15 to C-18), which found
the measure and its bounds sound.

On release 1.0's build (tile run 8, top run 26), measured at the reference
(``runs/etc_top/run26_flat_reference.txt``), the inputs' hold side reaches
+74.0 ps at FF, +101.1 ps at TT and +148.2 ps at SS against +11.6, +25.1
and +48.4 ps, and the outputs' setup side +138.9 ps at SS against +118 ps;
the inputs' setup side holds at -42.9 ps or more. Measured the former way
the inputs' hold side read +113.8 ps at FF. Every tile's inputs fail their
hold-side bound at every corner, and the check fails.

A fourth attempt to close it (``runs/etc_top/run28.rst``) raised the tile's
input budget to 480 ps, as design review C-1 proposes, and led the tile
clock pins by 90 ps on the midway target of section 11.3:

- A trial of the lead from run 26's placement (top run 27), judged at
  global route with estimated parasitics (``make flat-timing-grt``) and
  corrected tile by tile by run 26's own gap between global route and
  sign-off (``scripts/flat_predict.py``), predicted every bound met.
- The build (tile run 10, top run 28) did not sign off. The tile missed hold
  by 0.148 ps at SS on ``feed_valid`` to ``handoff$_DFF_P_/D``: the flow and
  sign-off count the budgets from reference registers 17.3 ps apart at SS,
  since the flow loads both corners in one session (tile run 11); with the
  flow's input ``-min`` at 0 ps the tile closes (tile run 12).
  The top's new placement gave a register tree that missed the port skew
  (131.1 ps at SS) and the clock-pin slew (142.3 ps at TT), and widened the
  pairs' spread within a tile to up to 96.1 ps at FF; the inputs' hold side
  still reached +44.9 ps at FF and +176.9 ps at SS, and the outputs took
  hold cells that cost five output paths their setup at SS.

The budget change and the lead are therefore not adopted; the tile's budgets
stay at 300 ps and ``-min`` 20 ps.

The fifth attempt attacks the cause, the total insertion (design review
CK-1 to CK-4): the tile's tree falls from 409.5 to 231.8 ps at SS (section
11.1), the top's register tree from 746.9 to 462.7 ps with no delay line
(section 11.2), and each tile pin aims at its own column stage with the
offset that centres the window (section 11.3). On the build of record (tile
run 14, top run 32, ``runs/etc_top/run32_flat_timing.txt``) flat timing
meets setup and hold at every corner in both modes, and the interface skew
exceeds its bounds:

- The inputs' hold side reaches +127.3, +88.0 and +69.2 ps at SS, TT and FF
  against +48.4, +25.1 and +11.6 ps. Every tile's inputs exceed the bound
  at every corner.
- The inputs' setup side reaches -82.4 ps at FF against -81 ps
  (``u_tile1``).
- The outputs' setup side reaches +157.2 ps at SS against +118 ps
  (``u_tile5``). ``u_tile1`` and ``u_tile4`` also exceed it at SS.

Column 1's stage, which feeds ``u_tile1`` and ``u_tile5``, spreads by
50.1 ps at SS in the tree step's estimate, so those tiles span both sides of
the window (section 11.3). The check stays open (``signoff/pending``).

``make flat-timing`` also compares, at every interface endpoint, the slack of
the top's timing on the tile's views with the flat slack, setup and hold,
and fails where the views are more optimistic. On top run 32 the views are
no more optimistic than flat timing at any interface endpoint in ``func``.
In ``shift`` the setup of ``u_tile0/scan_out[0]`` reads 2.3 ps more
optimistic at TT and 11.3 ps at FF, and that of ``u_tile1/scan_out[0]``
5.2 ps at FF, on slacks of 7.7 ns, so the check fails there.

The top's share of each interface path is also reported, in the terms of
the tile's port budgets and from the same tile time (figures, not judged;
``scripts/flat_timing.tcl``, proc ``top_share``): the latest input arrival
against 300 ps, the earliest input change against 20 ps, and the output's
latest use against 300 ps. On the hold side the top repairs against the
tile's views, which carry each pin's real hold requirement and not the
20 ps budget, so a share below 20 ps can hold in flat timing; the skew
bound is the judged figure.

The tile's Liberty views hold its setup and hold arcs without derates, so
the 5% on the tile's own clock to its pin registers and on its input paths
is missing where a top path ends at a tile pin. ``constraints/etc_top.sdc``
adds it as uncertainty at ``u_tile*/clk_core``, which replaces the clock's
own there: hold 26, 19 and 15 ps above the 8 ps of the requirements at SS,
TT and FF, run 19's measured gaps scaled to the shorter tile tree and
rounded up; setup 150 ps at every corner, the views' measured optimism at
the tile inputs of release 1.0's build (up to 145.6 ps at SS, 30 ps of it the
setup uncertainty that a hold-only setting there had dropped) and no less
than pclk's 150 ps, as sign-off's ``sdc`` check asks. The views'
clock-to-output arcs take 12% of derate each way instead of 5%. The cause
of the views' looser setup arcs at the tile inputs is not found.
