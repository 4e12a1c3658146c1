================================================================================
Sarcolite-ETC integration notes
================================================================================

Sarcolite-ETC encodes resolved render bins into ETC1 blocks for the L2 write
path. It is delivered as the hard block ``etc_top``, a 447.228 x 209.25 um
die on ASAP7 that holds eight hardened ``etc_tile`` partitions and four
``fakeram_256x128`` SRAMs. The ports and registers are specified in the
Sarcolite-ETC interface, and the floorplan in the Sarcolite-ETC
specification, section Floorplan.

``etc_tile`` and ``etc_top`` read ``SIGNOFF PASS`` in release 1.1 (tile run
14 and top run 32, one ``make signoff-record`` on an empty ``build/`` at
a0b7293). The figures below come from that build unless they name another
run. Flat timing of both levels, one of the project's own measurements,
meets setup and hold at every corner in both modes. It fails on the
interface skew against the tile's port budgets, measured at the tile's
reference register, and on the tile views' optimism at two ``scan_out[0]``
pins in ``shift`` (section 9). Both misses are listed in ``signoff/pending``,
so release 1.1 is not signed off.

1 Instantiation
================================================================================

The GPU carries two instances of ``etc_top``, one per render back-end. Each
instance takes its back-end's bins on the west edge, returns blocks to the L2
write path on the east edge and is controlled over APB3 on the north edge.
The two instances share no logic. The interfaces are listed below.

=================== ============================================== ========== =====
Interface           Ports                                          Clock      Edge
=================== ============================================== ========== =====
Pixel input         ``s_axis_tdata[127:0]``, ``s_axis_tvalid``,    clk_core   West
                    ``s_axis_tready``, ``s_axis_tlast``,
                    ``s_axis_tuser[23:0]``
Block output        ``m_blk_valid``, ``m_blk_ready``,              clk_core   East
                    ``m_blk_data[63:0]``, ``m_blk_addr[23:0]``
APB3 control        ``apb_paddr[11:0]``, ``apb_psel``,             pclk       North
                    ``apb_penable``, ``apb_pwrite``,
                    ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
                    ``apb_pready``, ``apb_pslverr``
Core clock          ``clk_core``                                   clk_core   North
Core reset          ``rst_core_n``                                 clk_core   West
APB clock, reset    ``pclk``, ``presetn``                          pclk       North
Test                ``scan_en``, ``scan_in[19:0]``,                both       North
                    ``scan_out[19:0]``
=================== ============================================== ========== =====

2 Clocks
================================================================================

Both clocks are defined at their ports. The block generates and divides no
clock. Its clock trees are described in the Sarcolite-ETC specification,
section Clocking.

============ ================== ================ =========== ==================================
Clock        Function mode      Shift mode       Setup       Source
                                                 uncertainty
============ ================== ================ =========== ==================================
``clk_core`` 0.925 ns,          10 ns (100 MHz)  30 ps       The clock of the render back-end's
             1.081 GHz at SS,                                pixel output and of the L2 write
             0.63 V, 100 C                                   path, since both interfaces are
                                                             timed on it
``pclk``     5.0 ns (200 MHz)   10 ns (100 MHz)  150 ps      The APB bus clock, asynchronous to
                                                             ``clk_core``
============ ================== ================ =========== ==================================

Hold uncertainty is 8 ps on both clocks. Every crossing between the clocks
lies inside the block, so the chip needs no timing relation between
``clk_core`` and ``pclk``. ``clk_core`` runs at its function-mode period.
``pclk`` may run slower than 5.0 ns in function mode, and may stop while
``clk_core`` runs (the Sarcolite-ETC interface, section 1).

``clk_core`` enters at the north edge at the die's centre, x = 223.452 um
on M5, in the 9.8 um channel between ``u_tile1`` and ``u_tile2``
(release 1.0 took it on the west edge at y = 104.604 um). The chip's clock
route reaches it from the north. Inside, a centre-fed trunk in the spine
drives the top's registers and, through chains of taps, the eight tiles'
clock pins (specification, section 11). In top run 32 the mean clock
arrival at the top's registers is 462.7 ps at SS, 337.1 ps at TT and
265.1 ps at FF after the pin (746.9 ps at SS in release 1.0). The tile pins
see the clock 253.3 to 322.9 ps after the block's pin at SS, and a tile
register sees it about 230 ps after its tile's pin.

3 Resets
================================================================================

Both resets are active low and asserted asynchronously. Each passes through a
two-flop synchronizer in each clock domain and releases on the second rising
edge of its clock after the port rises. The minimum lengths are given below.

=============== ============= ================================ ==========================
Reset           Own domain    Minimum length                   Port timing
=============== ============= ================================ ==========================
``rst_core_n``  ``clk_core``  16 ``clk_core`` cycles and at    At most 925 ps from the
                              least one ``pclk`` cycle         port, hold not timed
``presetn``     ``pclk``      4 ``pclk`` cycles                At most 925 ps from the
                                                               port, hold not timed
=============== ============= ================================ ==========================

Each reset port reaches only the asynchronous pins of its synchronizers, so
neither needs a relation to either clock. Either reset may be applied alone,
and both may be applied and released in any order. The ports' behaviour
during each reset and after it is specified in the Sarcolite-ETC
specification, section Resets, and in the Sarcolite-ETC interface,
section 5.3.

4 Port timing
================================================================================

Each interface has a budget at its edge, given below from
``constraints/etc_top.sdc``. The budget is the delay outside the block, as an
input delay on the inputs and an output delay on the outputs. Every budget
has a hold-side delay of 0 ps. Each input but ``scan_en`` is driven by a
``BUFx2_ASAP7_75t_R``, and each output drives 5 fF.

======= ================================== ============ ======== ==========
Edge    Ports                              Clock        Mode     Budget
======= ================================== ============ ======== ==========
West    ``s_axis_*``                       ``clk_core`` func     370 ps
East    ``m_blk_*``                        ``clk_core`` func     460 ps
North   ``apb_*``                          ``pclk``     func     2.5 ns
North   ``scan_in[18:0]``,                 ``clk_core`` shift    2.0 ns
        ``scan_out[18:0]``
North   ``scan_in[19]``, ``scan_out[19]``  ``pclk``     shift    2.0 ns
======= ================================== ============ ======== ==========

The budgets count from the clock at the block's registers, taken at the
register whose arrival lies nearest the mean. The chip's registers on these
interfaces must therefore see the clock at the same time as the block's own.
The chip's clock tree must therefore deliver the clock to its own
interface registers that much later than to the block's pin, or the chip
must take the difference out of these budgets. In top run 32 the mean
register arrival of ``clk_core`` is 462.7 ps at SS, 337.1 ps at TT and
265.1 ps at FF, and that of ``pclk`` 206.3, 140.4 and 103.2 ps (sign-off's
``clocks`` figures); release 1.0 (top run 25) had 746.9 and 413.1 ps for
``clk_core`` at SS and FF. The
scan data ports are not timed for setup in ``func``.

5 Pins
================================================================================

The block has 371 signal pins, each on the edge of its interface, as listed
below. Exact positions are in the Sarcolite-ETC specification, section
Floorplan, and in the LEF.

====== ====== ===== ==========================================================
Edge   Layer  Pins  Contents
====== ====== ===== ==========================================================
West   M4     156   Pixel input, ``rst_core_n``
East   M4     90    Block output, centred on the spine's axis
North  M5, M7 125   ``clk_core`` at the die's centre (x = 223.452 um, M5),
                    APB3, ``pclk``, ``presetn`` and ``scan_en`` either side
                    of it above the middle channel of the north tile row,
                    the scan data pins above the two outer channels
====== ====== ===== ==========================================================

The block uses every layer up to M9: signals up to M7, and M8 and M9 for its
power mesh.

6 Supplies and IR drop
================================================================================

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
The bumps feed vertical M9 straps, three under each column of the assumed
bump field, which the static IR analysis takes from the GPU: VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the
block's origin, each under a 16 um pad. The figures below hold for that
placement against the bumps. Another placement needs the analysis again
(``make bumps``, then the top's sign-off).

``VDD`` and ``VSS`` are ports of the block, with the M9 straps as their pins
(``flow/etc_top/pdn.tcl``). The floorplan check fails a database without
them (``supply_pins``, which passes on top run 32's placement).

The limit of 3% per rail, 21 mV at 0.70 V, is shared between the levels as
below.

======================== ====== ============ ============ =========================
Level                    Share  VDD          VSS          Run
======================== ====== ============ ============ =========================
``etc_top``, measured to 2.0%   1.09%        1.07%        Top run 32, sign-off.
the tiles' pins                 (7.66 mV)    (7.46 mV)    Estimate.
``etc_tile``             1.0%   0.28%        0.29%        Tile run 14, fed at the
                                (1.96 mV)    (2.00 mV)    top's M7 landings
Both                     3%     1.38%        1.35%
======================== ====== ============ ============ =========================

The top's figures rest on the tile's abstract, each tile drawing tile
run 14's 4.53 mW at its pins, and on the banks' typical-only view, each bank
drawing 3.04 mW plus the 2.5 mW that the analysis assumes for an SRAM. The
block draws 61.88 mW in the testbench's workload at TT on that basis (top run
32, estimate).

7 Delivered views
================================================================================

``make handoff`` writes the views into ``build/handoff/`` from the build of
record, after ``make signoff``. Nothing under ``build/`` is committed. The
views, and what each leaves out, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Content
     - Left out
   * - GDS
     - ``etc_top`` with the layout of the eight tiles merged
     - The kit has no layout of ``fakeram_256x128``, so the four banks are
       empty cells.
   * - LEF
     - The block's outline, pins and obstructions
     - Power straps inside the block are obstructions; ``VDD`` and ``VSS``
       are pins of use POWER and GROUND.
   * - Liberty
     - The block at SS, TT and FF
     - Interface arcs only, with no path between the block's own
       registers
   * - Netlists
     - The final netlists of ``etc_top`` and ``etc_tile``
     - The banks are instances of ``fakeram_256x128`` with no netlist of
       their own. The testbench's model is ``tb/models/fakeram_256x128.sv``.
   * - SPEF
     - Extracted parasitics at SS, TT and FF
     - --
   * - SDC
     - One file for each mode, ``func`` and ``shift``
     - --

The banks have only the kit's typical view. Every corner uses it, with a 10%
derate on its delays, so every timing figure through a bank is an estimate.

8 Scan
================================================================================

The block has 20 scan chains with one shared enable, all on the north edge.
The chains are listed below.

=========== ========================== ============ =========================
Chains      Flops                      Clock        Run
=========== ========================== ============ =========================
0 to 15     Tile k holds chains 2k     ``clk_core`` Tile run 14
            (1,486 flops) and 2k + 1
            (1,487 flops)
16 to 18    1,998 each, the top's      ``clk_core`` Top run 32
            ``clk_core`` flops
19          159, the ``pclk`` flops    ``pclk``     Top run 32
=========== ========================== ============ =========================

In ``shift`` both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1, and
the scan data ports have 2.0 ns budgets. ``scan_en`` is 0 in ``func``. Every
clock gate has its test enable on ``scan_en``, so every gate is open in
shift. No chain mixes clocks. The eight flops of the four reset synchronizers
are on no chain, since they have asynchronous resets and no scan twin. A chain
of N flops delivers at its ``scan_out``, N shift cycles later, exactly the bit
taken at its ``scan_in``. The flush through all 20 chains, 29,937 flops,
passes on sign-off's final netlists of top run 32 and tile run 14 with both
resets held high (``make checks``). Capture is not a timed mode.

Shift is timed with every clock gate open. The kit's clock gates give the
CLK to GCLK arc of pin GCLK the condition ``(ENA) + (!ENA * SE)``; with
``scan_en`` held at 1 by case analysis, OpenSTA then passes no clock edge
through a gate, and every register behind one goes untimed: 29,370 of the
design's 29,925 registers at FF (``make flat-timing-selftest``, on the build
of top run 25). Time ``shift`` from Liberty with that condition removed from
pin GCLK's timing groups and no other change, as ``scripts/flat_timing.py``
does, and check that every register has a clock arrival.

9 Open items
================================================================================

The open items stand as follows, at top run 32 and tile run 14 (release
1.1, ``runs/etc_top/run32.rst``).

* Interface skew between the top and the tiles, measured at the tile's
  reference register (the Sarcolite-ETC specification, section 11.5; design
  review C-1, C-9, C-15 to C-18, CK-1), is beyond the tile's port budgets at
  every corner: up to +127.3 ps on the inputs' hold side at SS against
  +48.4 ps (+69.2 ps at FF against +11.6 ps), down to -82.4 ps on the
  inputs' setup side at FF against -81 ps, and up to +157.2 ps on the
  outputs' setup side at SS against +118 ps. Sign-off, which times the tiles
  by their views, passes. Flat timing meets setup and hold at every corner
  in both modes and fails on the skew. A 480 ps tile input budget with a
  90 ps tile-clock lead was built (tile run 10, top run 28) and did not sign
  off; it is not adopted.
* In ``shift`` the tile views are more optimistic than flat timing at the
  setup of ``u_tile0/scan_out[0]`` (2.3 ps at TT, 11.3 ps at FF) and
  ``u_tile1/scan_out[0]`` (5.2 ps at FF), on slacks of 7.7 ns.
* Six mutant survivors at the top and seven at the tile pass ``signoff``'s
  runs. The tile harness catches four of the top's and five of the tile's,
  and the feeder harness one of the top's; ``signoff`` runs neither. The
  top's survivor 93 has not been run against the harnesses, and the tile's
  survivors 108 and 109 pass the tile harness too (the Sarcolite-ETC
  verification plan, section 4.1).
* The banks' timing rests on their typical-only view with a 10% derate:
  bank-path figures are estimates.
