================================================================================
Sarcolite-ETC design review
================================================================================

The table lists each finding of the design review of the architecture (DR-1
to DR-12) and four further cases found by reading the plan (R-1 to R-4), with
the fix and the test or run that covers it. Later sections hold the reviews
of changed plans: the clock plan (C-1 to C-9), a proposed interface budget
(C-10 to C-14), the budget at the reference register (C-15 to C-18) and the
clock plan after release 1.0 (CK-1 to CK-4).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - DR-1
     - Input at one beat per cycle at L = 2 while the feeder reads eight
       blocks back to back. Two writes wait in the buffer and beat 2 is lost
       with ``s_axis_tready`` still high.
     - High
     - A write buffer of three entries. ``s_axis_tready`` is registered and
       falls when two entries are occupied or no slot is free.
     - ``+test=throughput``, ``+test=stalls``
     - Passed: ``+test=throughput`` and ``+test=stalls`` in top run 32
   * - DR-2
     - Columns 0 to 1 at gray 40 and 2 to 3 at gray 200 give a flip 0 delta
       of +19. The skipped candidate's stale best sums beat the true
       individual sum of 48.
     - High
     - The delta-valid bit of each flip travels to ``etc_pack``, which drops
       an invalid differential pair. Table 0 loads without comparison.
     - ``+test=corners``, tile harness
     - Passed: ``+test=corners`` in tile run 14, tile harness
   * - DR-3
     - Rows 0 to 1 at gray 40 and 2 to 3 at gray 200 skip slots 192 to 255.
       The packer's gate stays off and ``res_valid`` never rises, so output
       stops after 16 such blocks.
     - High
     - An end-of-block strobe from the slot counter, delayed by the pipeline
       depth, whatever the last slot's validity.
     - ``+test=lone``, ``+test=corners``
     - Passed: ``+test=lone`` in top run 32 and ``+test=corners`` in tile
       run 14
   * - DR-4
     - At quarter rate the arriving block meets a stopped clock and stale pin
       registers, and the last block of a burst stops in the lanes.
     - High
     - The root-gate enable covers ``feed_valid``, a buffered or current
       block, any valid stage, an unsent result and reset. The pin registers
       have a gate opened by ``feed_valid``.
     - ``+test=quarter``, ``+test=lone``, tile harness
     - Passed: ``+test=quarter`` and ``+test=lone`` in top run 32, tile
       harness
   * - DR-5
     - With blocks n, n + 1 and n + 2 live on one tile, block n is packed
       with block n + 1's colors and address.
     - High
     - A pack snapshot register taken on the end-of-block strobe.
     - ``+test=workload``, ``+test=throughput``, tile harness
     - Passed: ``+test=workload`` and ``+test=throughput`` in top run 32
   * - DR-6
     - After power-up or scan shift a closed root gate keeps a random
       ``res_valid`` = 1 through reset, which floods ``etc_outq``.
     - High
     - Every ``etc_cg`` enable is ORed with its domain's synchronized reset.
     - signoff gatesim from random and all-ones starts, four-state reset
       simulation
     - Passed: sign-off gatesim in tile run 14 (4 of 4 items) and top
       run 32 (24 of 24 items); the four-state reset check on both levels'
       RTL and on the final netlists that sign-off wrote in that build
       (``make reset-x`` at fcc0ef8)
   * - DR-7
     - A ``tlast`` on beat 100 shifts every later bin by 101 beats when bins
       are counted rather than delimited.
     - High
     - ``tlast`` ends a bin. A bin with ``tlast`` off beat 255 is dropped and
       counted. After beat 255 without ``tlast``, beats are discarded through
       the next ``tlast``.
     - ``+test=malformed``, ``+test=reset_core``, ``+test=apb``
     - Passed: ``+test=malformed`` and ``+test=reset_core`` in top run 32
   * - DR-8
     - ``rst_core_n`` alone returns the core's ``PITCH`` and ``ENABLE`` to
       reset values while APB reads the written ones. ``presetn`` alone moves
       a toggle only after an odd number of writes.
     - High
     - The ``pclk`` registers are the master copy, and the core gets a
       refresh after its reset. Both ends of each crossing reset with either
       reset. An APB transfer during a core reset completes into the master
       copy.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=resets``
     - Passed: ``+test=reset_core``, ``+test=reset_apb`` and
       ``+test=resets`` in top run 32
   * - DR-9
     - With the banks rotated along a 34 um spine, about 1,013 wires cross a
       column boundary against about 937 tracks.
     - Medium
     - The banks stand unrotated under column 0. Only the feed and the
       results, about 600 wires, run along a 99 um spine.
     - First top-level global route, with its congestion map
     - Passed: top run 16, 0 overflow, 660, 732 and 622 nets against
       6,516 tracks
   * - DR-10
     - Counting the tiles' cells instead of their outlines gives a
       53,900 um2 die, on which signoff's utilization reads 82%.
     - Medium
     - Top utilization counts the top's cells, the SRAMs and the tile
       outlines over the core: 56%, about 84,000 um2.
     - Utilization script against signoff's figure at the first top
       placement
     - Passed: top run 15, 56.52% by the project's script and by signoff;
       top run 32, 56.46% placed by the floorplan check and 56.96% by
       signoff after routing
   * - DR-11
     - The scan swap of about 2,500 flops (SDFHx1, 0.3645 um2, for DFFHQNx1,
       0.2916 um2) takes a tile from 62% to 66%.
     - Medium
     - Outlines are sized from the cell area after the swap.
     - Utilization script at each level after the swap
     - Passed: tile 61.83% after the swap and taps (tile run 14); top
       56.15% (top run 32)
   * - DR-12
     - A top column stage 2 um from a tile pin register arrives in about
       34 ps against 47 to 54 ps required at the fast corner. About 3,300
       hold cells follow.
     - Medium
     - Top and tile registers at the interface are clocked within 10 ps of
       each other at the fast corner. Interface hold cells count in the top's
       budget.
     - Flat-timing script, interface skew and hold report
     - Open (``signoff/pending`` interface-skew). The 10 ps budget is
       replaced by the bounds of specification section 11.5 (C-1, C-2,
       C-15 to C-18). Flat timing of top run 32 meets hold at every
       endpoint (+4.5, +8.9 and +5.3 ps at SS, TT and FF) with 2,160 hold
       cells, and the inputs' hold-side skew at the tile's reference
       register reaches +127.3, +88.0 and +69.2 ps at SS, TT and FF
       against +48.4, +25.1 and +11.6 ps
   * - R-1
     - At L = 2 a tile's last block has flip 1's delta out of range, so slots
       192 to 255 are skipped. After slot 255 no block is current and every
       valid bit is 0, while the end-of-block strobe is still in its delay
       line. A root enable without the delay line's stages stops the clock,
       and the block never leaves at the end of a frame.
     - High
     - Every stage of the strobe's delay line is a term of the root enable.
     - ``+test=lone``
     - Passed: ``+test=lone`` in top run 32, tile harness
   * - R-2
     - After a core reset alone, a bin can start before ``PITCH`` and
       ``ENABLE`` are restored. If ``CTRL`` and ``PITCH`` crossed separately,
       beat 0 could sample the reset ``PITCH``.
     - High
     - ``ENABLE`` and ``PITCH`` cross together in one transfer, and the
       stager takes a bin's ``PITCH`` (``pitch_q``) in the cycle of the
       ``ENABLE`` decision that lets its beat 0 in. ``s_axis_tready`` stays
       low after a core reset until that refresh arrives, and at any bin
       boundary while ``ENABLE`` is 0.
     - ``+test=reset_core``, ``+test=resets``, ``+test=reset_race``
     - Passed: ``+test=reset_core``, ``+test=resets`` and
       ``+test=reset_race`` in top run 32
   * - R-3
     - With zero wait states, an APB write in the release cycles of
       ``presetn`` completes while the registers still sample reset, and is
       lost.
     - High
     - ``apb_pready`` is low while the synchronized ``presetn`` is active,
       including its release cycles.
     - ``+test=reset_apb``
     - Passed: ``+test=reset_apb`` and ``+test=resets`` in top run 32
   * - R-4
     - "Nearest with ties up" has several readings that give different
       blocks: rounding off low bits (which needs a clamp at the top level),
       scaling by (2^n - 1) / 255, and rounding the average first. At S = 33
       and 5 bits, the formula gives 1 and a rounded average gives 0.
     - High
     - One integer formula from the eight-pixel sum,
       q = floor((S * (2^n - 1) + 1020) / 2040), in the RTL and the model
       alike.
     - Model's exhaustive quantization test, every bit-exact testbench run
     - Passed: the model's exhaustive quantization test
       (``make model-test``) and every bit-exact testbench run in top run 32
       and tile run 14

Review of the changed clock plan
================================================================================

The clock plan of the specification (section 11, Clocking) replaces the
first plan's 10 ps either way at the interface with bounds per direction,
side and corner, and adds hold uncertainty at the tile clock pins. It had
one further review on the requirements and the changed plan alone. The
table lists its findings (C-1 to C-9).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - C-1
     - With tile pins 20 ps ahead of the feeding column stage at FF and
       both sides of the split scaling by 1.94 to SS, a pair 28 ps later
       than the column mean sits at -81.4 ps at SS, past the -81 ps bound.
       The window left between +13.6 ps (hold, FF) and -41.8 ps (setup,
       SS, in FF terms) is narrower than a 60 ps pair spread.
     - High
     - Raise the tile's input budget to about 360 ps (bound -141 ps at SS)
       and aim the tap at the window's centre. The 20 ps lead is not used
       (section 11.3).
     - ``make flat-timing``
     - Open. Raised to 480 ps with a 90 ps lead in tile run 10 and top
       run 28, which did not sign off (``runs/etc_top/run28.rst``); the
       budgets are back at 300 ps.
   * - C-2
     - Skews taken midway between the derates leave out 5% of each clock
       branch below the split. At FF a pair at +13.6 ps midway changes the
       input 8.1 ps after the tile's clock, not 20 ps; the true bound is
       at most +1.7 ps.
     - High
     - Skews are now taken with each check's own derates
       (``scripts/flat_timing.tcl``), so the bounds need no OCV term.
     - ``make flat-timing``, ``make flat-timing-selftest``
     - Fixed in the check.
   * - C-3
     - The tile's budgets count from the mean of its registers, while the
       skew is measured at its pin registers, which ``clock_balance`` may
       leave 5 ps before the mean. The tile's pin-register hold is then
       5 ps optimistic while the skew check passes.
     - Medium
     - The hold-side bound takes off the 5 ps.
     - ``make flat-timing``
     - Fixed in the bounds.
   * - C-4
     - ``TOP_BANK_LEAD`` is set at SS (25 ps) and scales to about 12.9 ps at
       FF. A write-side flop then changes a bank input 46.5 ps after the
       bank clock, against about 58 ps of hold with uncertainty.
     - Medium
     - None in the plan. The flow repairs the banks' input hold with hold
       cells, which count in the top's cells, and sign-off judges it. Bank
       figures rest on a typical-only view and are estimates.
     - Sign-off ``slack``, hold at FF
     - Closed in top run 32: sign-off ``slack`` passes, hold +7.9 ps at FF.
       Bank paths are estimates.
   * - C-5
     - A 20 ps lead at FF launches a tile output 27.5 ps before an output
       queue register clocked at the column mean; each of 720 outputs then
       needs at least 24 ps of hold delay at FF, with no bound or cell
       count in the plan.
     - Medium
     - The lead is not used: the tap aims midway between the feeding and
       the capturing registers (section 11.3). Output hold is the top's own
       and its hold cells are counted in the run record.
     - Flat timing and sign-off hold
     - Fixed in the plan.
   * - C-6
     - The 80.8 ps clock to QN at SS is an early-derated figure into
       1.4 fF, while the FF figure is into 1 fF. Read consistently, the SS
       hold bound is +56.8 ps, not +60.8 ps.
     - Low
     - Bounds recomputed from the early clock to QN into 1 fF at each
       corner: 68.4, 45.1 and 31.6 ps.
     - ``make flat-timing``
     - Fixed.
   * - C-7
     - The hold uncertainty at the tile pins rests on the ``u_tile1`` feed
       pins alone, with 0.1 ps to spare at SS. A register in the
       ungated group at 436.2 ps has a gap 1.6 ps larger.
     - Low
     - Measure the gap at every tile input group at each corner and take
       the largest with a stated margin.
     - Flat timing against sign-off hold at the tile pins
     - Open.
   * - C-8
     - The flow holds SS and FF together and takes the SS figure (40 ps) at
       FF, where sign-off takes 24 ps: 16 ps more hold delay at FF and about
       31 ps more at SS on each repaired tile input.
     - Low
     - None. Flat timing of top run 32 leaves every tile input timed in
       ``func`` at least 227.9 ps of setup slack at SS, which absorbs it;
       the cells are counted.
     - Sign-off setup at the tile pins
     - Accepted.
   * - C-9
     - The tile SDC's derivation still counts 10 ps of skew in its 229 ps
       and 192 ps totals and in the -min 20 ps.
     - Low
     - Rewrite it from the per-direction bounds when the tile's budgets
       change (C-1).
     - Tile sign-off
     - Open.

Review of a proposed interface budget
================================================================================

A proposed change of the interface budget went to one further review, on the
requirements and the proposal alone. The proposal keeps the clock structure
and the tap chains, raises the tile's budgets to ``-max 500`` ps on inputs
and ``-max 620`` ps on outputs (the top's largest shares on the build of top
run 25 at SS are 479.5 and 594.4 ps), judges the top's share of every
interface path against them, judges the input hold side by flat hold and by
the views' hold lying no more than 2 ps above flat timing's, and stops
judging interface skew. The proposal is not adopted at this commit; the
table lists the review's findings (C-10 to C-14) and the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - C-10
     - The proposal stops judging interface skew, which misses the plan's
       10 ps by 51.4 ps at FF (midway skew up to 61.4 ps); with each check's
       derates the inputs' hold side reaches 118.4 ps at FF and 232.3 ps at
       SS.
     - Medium
     - None in the proposal. Skew at port registers, as the requirements
       name it, is sign-off's ``clocks`` check against the locked limit
       (port registers within 46.25 ps of the mean at the top; 27.8 ps at
       SS in top run 32), and it stays judged. The interface skew against
       specification section 11.5 is the project's own check; stopping it
       needs a reason that holds, and this review gives none.
     - ``make flat-timing``
     - Open
   * - C-11
     - The top does not deliver the tile's ``-min 20``: its input hold
       share reaches -60.0, -46.2 and -38.1 ps at SS, TT and FF. A tile
       path at FF with a share of -38.1 ps and flat hold +22.0 ps holds
       +69.6 ps in the tile's own sign-off; a tile change that takes 60 ps
       of minimum delay out of it still reads ``SIGNOFF PASS`` at +9.6 ps, while flat
       hold falls to -38.0 ps.
     - Medium
     - Accepted. ``make signoff`` runs flat timing after every build, which
       catches such a change; the tile's sign-off alone does not. Set the
       tile's input ``-min`` from the measured shares less a stated margin,
       so that the tile holds what the top delivers.
     - ``make flat-timing``, tile sign-off
     - Open
   * - C-12
     - With 16 ps of hold uncertainty at ``u_tile*/clk_core`` at FF in
       place of the clock's 8 ps, 8 ps is left for the views' missing
       derate, against 10.55 ps of late derate on the tile's 211 ps tree.
     - Medium
     - Not a fault of the constraints as built: ``constraints/etc_top.sdc``
       sets 8 ps plus 16 ps, 24 ps in all at FF, on those pins; the
       proposal's text gave the 16 ps alone. The 16 ps cover the 10.55 ps
       and 5% of an in-tile minimum path up to 109 ps. The 2 ps comparison
       of views and flat timing at each endpoint is not measured.
     - Flat timing against sign-off at the tile pins
     - Open
   * - C-13
     - The tile's outputs get no hold term: the top's capturing registers
       are not behind the tile clock pins, and the views leave out the
       early derate on the tile's launch clock, at least 20.45 ps at SS and
       10.55 ps at FF.
     - Medium
     - Accepted as a gap of the views. Flat timing judges output hold at
       every endpoint (worst interface hold +23.4 ps at FF, top run 32).
       Add the term at the capturing registers' clock pins and an
       output hold row to the shares.
     - ``make flat-timing``
     - Open
   * - C-14
     - Adding the largest output share and the largest tile part,
       895 - 594.4 - 244.2 = 56.4 ps, against the worst interface setup of
       +10.1 ps, the review finds 46.3 ps outside both figures, and a path
       within both budgets that fails flat setup.
     - Medium
     - The sum adds maxima of different paths, so the 46.3 ps does not
       follow. Flat timing already judges setup at every endpoint, the
       interface ones included. The views carry no setup derate, which
       stands: a setup comparison of views and flat timing at each
       interface endpoint is open.
     - ``make flat-timing``
     - Open

Review of the interface budget at the reference register
================================================================================

Commit eb7974f changed the interface budget (specification sections 11.3
and 11.5): interface skew is taken at the tile's reference register, the
register from which its port budgets count, with the tile's internal part
derated as the tile's own sign-off takes it; the bounds follow; the tile's
data inputs carry ``-max 480`` ps in place of 300 ps, as C-1 proposes; and
the tile clock pins lead the midway point by 90 ps more at the fast corner.
The change had one further review on the requirements and the changed plan
alone. The review found the skew definition, the bounds, the tile's 415 ps
share and the need for more than 300 ps sound, and reported C-15 to C-18.
The measure and its bounds are adopted. The 480 ps budget and the lead were
built in tile run 10 and top run 28 (``runs/etc_top/run28.rst``), did not
sign off, and are not adopted.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - C-15
     - The lead moves the hold debt from the tile inputs to the tile
       outputs. The reference sits 97.4 ps before the midway point of the
       feeding and capturing groups at FF, so the inputs' and the outputs'
       hold sides add to about -195 ps at FF. An input side at -9.7 ps puts
       the outputs' hold side near -185 ps; each of the 720 outputs then
       needs 112 to 210 ps of added delay at FF, about 4,000 hold cells at
       20 ps a cell, with no bound and no count in the plan.
     - Medium
     - Accepted in part. The outputs' hold is the top's own: flat timing
       judges hold at every endpoint and the top's sign-off judges it with
       the views. The run record counts the top's hold cells before and
       after the change. No output hold bound is added: the tile's output
       ``-min`` of 0 ps asks nothing of the top but its own capture.
     - ``make flat-timing`` (hold at every endpoint), top run 28's hold
       cell count
     - Closed with the lead, which is not used. Top run 28 had 3,583 hold
       cells against run 26's 2,563, and five output paths into the
       output queue missed setup at SS by up to 9.9 ps.
   * - C-16
     - The input setup bound implies flat setup only where the top's path
       from the column register to the tile pin is at most 219 ps. The
       trial's 47 ps of input setup slack at SS shows a top path of at least
       255.7 ps; a 110 ps lead passes every skew bound while that input fails
       setup by 7 ps at SS. The views lack the 5% setup derate on the tile's
       clock, so the top's sign-off would pass it too.
     - Medium
     - Accepted as a gap of the skew bound and of the views. ``make
       flat-timing`` judges setup and hold at every endpoint, the
       interface ones included, and fails on any negative slack; the
       specification now says so. The missing setup derate of the views
       stays open: a setup uncertainty at ``u_tile*/clk_core`` measured
       like the hold gap is not added in this build.
     - ``make flat-timing`` (setup at every endpoint)
     - Fixed in the plan for flat slack: top run 28's sign-off read setup
       +6.5 ps at SS with the views, and its flat timing -9.9 ps on five
       tile outputs into the output queue, which ``make flat-timing``
       fails. The views' missing setup derate stays open.
   * - C-17
     - The tap formula's 218.6 ps is the fast view's
       ``max_clock_tree_path``, not the reference's insertion (211.2 ps at
       FF in tile run 8), so the reference leads the midway point by
       97.4 ps, not 90 ps.
     - Low
     - Accepted. The specification names the lead against the view's
       figure and gives the reference's own lead. The trial and the build
       use the same formula, so no figure moves.
     - Section 11.3
     - Fixed in the plan
   * - C-18
     - ``TOP_BANK_LEAD`` is 25 ps at SS and about 14 ps at FF against
       about 58 ps of bank hold with uncertainty, so clocking the banks
       early holds their inputs at SS only.
     - Low
     - None in the plan, as for C-4: the flow repairs the banks' input hold
       with hold cells, sign-off judges it at every corner, and bank
       figures rest on a typical-only view.
     - Sign-off ``slack``, hold at FF
     - Accepted

Review of the clock plan after release 1.0
================================================================================

The clock plan changed after release 1.0: short trees at both levels, no
delay line, the tile pins on the register tree (architecture, section Clocks
and scan; specification, section 11). One further review, on the
requirements and the changed plan alone, found four cases, all Medium; the
plan carries each fix. The build of record, tile run 14 and top run 32,
carries it (``runs/etc_tile/run14.rst``, ``runs/etc_top/run32.rst``); the
trials of top run 30 shaped the top's tree.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - State
   * - CK-1
     - Sharing the tree buys no skew. The interface skew takes no
       reconvergence credit, so each side of a pair carries 5% of its whole
       clock path, whatever the split point. With tile pins aimed at the
       register tree's mean, a column-stage register 81.3 ps before the mean
       at SS (``u_feeder.g_column[0].data[92]``, top run 25) fails the hold
       bound at FF.
     - Medium
     - The lever is the total insertion: the tile's mean falls from 409.5 to
       231.8 ps at SS and the top's delay line is gone (specification,
       sections 11.1 and 11.2). Each tile pin's target is the mean arrival
       of the column-stage flops that feed that tile, less the tile's
       insertion to its reference register, plus (H - 81) / 2, the middle of
       the window that the bounds leave at each corner; the chain length
       with the largest least margin over SS and FF is kept (section 11.3).
       The column stage's leaves are sized level and the ungated feed-valid
       flops meet the gated mean.
     - ``make flat-timing`` (interface skew at SS, TT and FF); the column
       stage's spread in the flow's ``clock_macros.txt``
     - Open (``signoff/pending`` interface-skew). Top run 32: the top's
       registers at 462.7 ps mean at SS against 746.9 ps in release 1.0,
       and the inputs' hold side at most +127.3, +88.0 and +69.2 ps at SS,
       TT and FF against +148.2, +101.1 and +74.0 ps on release 1.0's
       build; every tile still exceeds the hold bound at every corner. The
       chains are tuned on the tree step's estimate, and the routed pins
       stand 8.8 to 40.8 ps earlier at SS. Column 1's stage, which feeds
       ``u_tile1`` and ``u_tile5``, spreads by 50.1 ps at SS in that
       estimate, and the column-stage flops of ``u_tile3``, ``u_tile5`` and
       ``u_tile7`` by 53.0, 43.0 and 52.5 ps at FF, over the 40 ps asked
   * - CK-2
     - A west clock entry leaves the outer tiles late. Release 1.0's trunk
       reached the centre columns at about 248 ps and the outer columns at
       about 332 ps at SS before any tap cell, more than a 200 ps tile-pin
       target allows.
     - Medium
     - ``clk_core`` enters at the north edge at the die's centre, in the
       channel between ``u_tile1`` and ``u_tile2`` (``flow/etc_top/pins.tcl``;
       the floorplan check's ``clock_entry`` holds it), with a centre-fed
       trunk: the pin's buffer, a centre buffer, two halves and one buffer a
       column, every column three buffers from the pin's over equal wire.
     - The clock report's tile-pin arrivals at every corner; the flow's
       trunk arrivals
     - Closed in top run 32: ``clk_core`` at x = 223.452 um on the north
       edge (floorplan check ``clock_entry``); the trunk's column buffers
       at 284.9 to 291.8 ps at SS in the flow's estimate; tile pins at
       253.3 to 322.9 ps at SS (clock report)
   * - CK-3
     - The tile's port registers sit at three gating depths: no gate
       (``rst_n``'s and the handshake registers), one gate (the feed pin
       registers, ``res_valid``) and two gates (``res_data``,
       ``res_addr``); at 38 to 61 ps a gate level at SS, an unpadded tree
       breaks the tile's port-skew bound of 46.25 ps.
     - Medium
     - Every tile register sits behind one gate at most (the stage gates
       take ``root_enable`` into their enable, specification section 6.1).
       Delay cells stand only on the ungated port registers' branch, four
       BUFx4 in tile run 14, which brings their mean within 8 ps of the
       tile's mean at SS and FF.
     - The tile's sign-off ``clocks`` and the clock report
     - Closed in tile run 14: sign-off ``clocks`` passes, port skew 24.9 ps
       at SS against 46.25 ps (41.6 ps with a tenth in hand)
   * - CK-4
     - A tile pin on an upper tree net. A node whose arrival equals the
       target leaves a chain of no cells, and the net then drives the wire
       to the tile pin, as ``u_bank1`` and ``u_bank2`` did in top run 24
       (114 fF, 544 ps slew, 123 and 136 ps late).
     - Medium
     - Each tile pin hangs on the trunk's pin buffer or centre buffer
       through a chain of taps (BUFx16f over spans above 30 um), the first
       at that buffer, one tap
       for each 70 um of the way at least, along an L in the spine
       (``flow/etc_top/post_cts.tcl``).
     - The clock report and sign-off ``clocks`` (clock-pin slew)
     - Closed in top run 32: every tile chain has 4 to 6 taps on the
       trunk's pin or centre buffer
       (``runs/etc_top/run32_clock_macros.txt``); sign-off ``clocks``
       passes with a clock-pin slew of 37.1 ps at TT against 60 ps, 0 of
       6,161 pins over, and a port skew of 27.8 ps at SS against 46.25 ps

Severity High marks a case that loses, corrupts or stops output. Medium marks
a case that misses a physical or sign-off target while the function stays
correct. A row stays open until its test or run has passed.
