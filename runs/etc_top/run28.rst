================================================================================
Top run 28: the tile's 480 ps input budget and a 90 ps tile-clock lead, built
================================================================================

Top run 28 and tile run 10 are one ``make signoff-record`` on an empty
``build/`` in a fresh clone at commit c94e311: the interface budget of
commit eb7974f (skew at the tile's reference register, the tile's data
inputs at ``-max 480`` ps, ``TOP_TILE_CLOCK_ADJUST`` 90 ps) with the tile's
sign-off holding the 480 ps. It is the fourth attempt at the interface skew
item, after runs 19 to 26 tuned the taps under the former bounds and the
proposed budget of design review C-10 to C-14. Tile runs 11 and 12 follow
from its tile result. None of them is a build of record, and the flow
files of the repository are back at those of the build of record
(tile run 8, top run 26, commit 94f1521); the skew measure at the
reference and its bounds stay.

1 The builds
================================================================================

================ ========= =================================================
Run              Commit    What ran
================ ========= =================================================
Tile run 10,     c94e311   ``make signoff-record``, 03:01 to 06:27 UTC. The
top run 28                 tile's sign-off failed; the top's flow, ECO
                           stages and sign-off ran to the end, flat timing
                           by hand afterwards (``make flat-timing`` does not
                           run once a sign-off fails).
Tile run 11,     88d5851   ``make signoff-record`` with the tile's hold margin
top run 29                 at 18 ps, from 04:29 UTC. The tile's sign-off
                           failed; the top was stopped at its tree step at
                           05:36.
Tile run 12      a825395   ``make signoff-tile``: the tile alone, with the
                           flow's input ``-min`` at 0 ps.
================ ========= =================================================

2 The tile
================================================================================

Tile run 10 gives ``SIGNOFF FAIL`` on ``slack`` alone (26 checks pass):
hold at SS in ``func`` and ``shift`` misses by 0.148 ps on ``feed_valid`` to
``handoff$_DFF_P_/D``, one endpoint of 5,976. The path held +7.3 ps in tile
run 8. Its port buffer also drives the enable of the pin-register gate,
which the 480 ps budget leaves 27 ps of setup at SS, and setup repair made
it faster.

Tile run 11 raised the flow's hold margin from 12 to 18 ps and missed the
same path by 1.5 ps. The flow read that path at +23.4 ps of hold at SS. The
flow loads both corners in one session, and ``at_mean_arrival`` then picks
another reference register than sign-off's sessions of one corner each:
``g_lane[1].u_lane.square[83]`` with its early clock at 392.4 ps at SS,
against ``g_lane[0].u_lane.square[41]`` at 375.1 ps in sign-off. The port
budgets of the flow and of sign-off count from clocks 17.3 ps apart.

Tile run 12 has the flow take the inputs' ``-min`` as 0 ps, 20 ps harder than
sign-off's budget (commit a825395). Its result is in section 5.

========================== ============ ============ ============ ============
Figure                     Tile run 8   Tile run 10  Tile run 11  Tile run 12
========================== ============ ============ ============ ============
Input ``-max`` / ``-min``  300 / 20 ps  480 / 20 ps  480 / 20 ps  480 / 20 ps
Flow's hold margin /       12 / 20 ps   12 / 20 ps   18 / 20 ps   18 / 0 ps
input ``-min``
Sign-off setup (SS)        +14.3 ps     +16.4 ps     +12.0 ps     +8.7 ps
Sign-off hold, worst       +7.0 ps      -0.148 ps    -1.524 ps    +14.0 ps
                                        (SS)         (SS)         (FF)
Placed cells               22,815       22,815       23,228       23,402
Utilization (sign-off)     64.2%        64.2%        65.1%        65.4%
Checks failed              none         slack        slack        record
========================== ============ ============ ============ ============

3 The top
================================================================================

========================== ===================== =====================
Figure                     Top run 26            Top run 28
========================== ===================== =====================
Lead                       0 ps                  90 ps
Delay line                 7 x BUFx8             14 x BUFx8
Tile pins against targets  -6.7 to +6.2 ps (FF)  -0.7 to +8.5 ps (FF)
Setup WNS, flow, global    -11.3 ps              -89.6 ps
route (slow)
Hold cells, global route   1,894                 3,407
Hold cells, final          2,563                 3,583
Sign-off setup (SS)        +6.1 ps               +6.5 ps
Sign-off hold (FF)         +1.3 ps               -11.0 ps, 29 endpoints
Port skew (SS)             41.9 ps               131.1 ps (limit 46.25)
Clock-pin slew (TT)        59.4 ps               142.3 ps (limit 60)
========================== ===================== =====================

Hold cells are instances named ``hold*``. Sign-off's verdicts and checks
of both levels are in ``run28_signoff.txt``, and tile run 12's in
``run28_tile12_signoff.txt``. The top's placement differs from run 26's,
since the tile's views changed, and its register tree with it:

- At global route, setup missed by 89.6 ps from ``u_core_reset_sync.rst_n``
  to the enable of ``u_stager.g_pins[0].u_write_cg``: the reset's buffer
  tree now has a BUFx2 with a 105 ps slew. The ECO stage took it to
  +5.6 ps before routing.
- ``signoff run`` on variant ``eco_vt`` reads ``SIGNOFF FAIL`` with 26
  checks passed; it fails ``slack``, ``clocks`` and ``levels`` (the tile's
  own result). DRC, LVS, routing, IR drop (1.22%), power (64.45 mW) and
  the rest pass; utilization is 57.1% with 25,136 placed cells.
- ``slack``: hold at FF misses by 11.0 ps at 29 endpoints, the worst from
  ``s_axis_tdata[54]`` to ``u_stager.in_data[54]``. Setup reads +6.5 ps at
  SS with the tile's views, where flat timing reads -9.9 ps on tile outputs
  into the output queue: the views carry no setup derate on the tile's
  clock (design review C-16).
- ``clocks``: the stager's port registers come 131.1 ps
  after the mean at SS (97 of 272 port registers over 46.25 ps), and 40
  clock pins see up to 142.3 ps of slew at TT, the worst at
  ``u_feeder.column_rst_n[1]``.

4 Flat timing
================================================================================

``make flat-timing``'s script on top run 28 and tile run 10
(``run28_flat_timing.txt``; bounds of c94e311, in setup -261 ps):

================================= ============== ==============
Figure                            Top run 26     Top run 28
================================= ============== ==============
Setup, SS                         +6.1 ps        -9.9 ps (5)
Hold, FF                          +1.3 ps        -11.0 ps (29)
Inputs' hold side, FF (<= 11.6)   +13.8 to +74.0 -68.8 to +44.9
Inputs' hold side, TT (<= 25.1)   +27.8 to       -58.4 to +93.9
                                  +101.1
Inputs' hold side, SS (<= 48.4)   +38.7 to       -41.9 to +176.9
                                  +148.2
Inputs' setup side, SS            -42.9 ps       -140.4 ps
Outputs' setup side, SS (<= 118)  up to +138.9   up to +132.9
================================= ============== ==============

Run 26's figures are those of ``run26_flat_reference.txt``. At FF the lead
moved each tile's mean hold-side skew by +2.3 ps (``u_tile2``) to -58.8 ps
(``u_tile4``), where it was meant to move it by about -90 ps, and the spread
of the pairs within a tile grew from 26.0 to 52.2 ps to 31.4 to 96.1 ps,
with the register tree's spread (section 3). The outputs now carry hold cells for the earlier tile clock,
and five output paths into the output queue miss setup at SS by up to
9.9 ps.

5 Tile run 12
================================================================================

``make signoff-tile`` at a825395 (05:36 to 06:51 UTC, 6 threads and 6 jobs)
gives ``SIGNOFF FAIL`` on ``record`` alone: 27 checks pass, ``slack``
among them (setup +8.7 ps at SS, hold +14.0 ps at FF and +46.1 ps at SS).
``record`` compares the figures with tile run 8's row, and the wire length
(85,915 um) lies beyond its 2% of 82,628 um. Hold repair at the tree step
inserted 611 buffers (+1.9% of cell area) for the 20 ps. The tile thus
closes at the 480 ps budget once the flow allows for the reference
registers' gap; its views were not used by a top.

6 What it decides
================================================================================

The fourth attempt does not close the interface skew. The skew measure at
the tile's reference register stays: it is the one that the tile's port
budgets define, and the review found it sound. The 480 ps budget, the 90 ps
lead and the tile's flow margins are not adopted, since no build with them
signs off: the repository's flow files are those of the build of record
again. The attempt shows two causes that a fifth needs to address:

- The top's register tree moves with each placement. Run 26's tree met the
  clock-pin slew by 0.6 ps and the port skew by 4.4 ps; run 28's placement,
  with the tile's new views, broke both, and widened the pairs' spread more
  than the lead moved their means.
- The flow and sign-off count the tile's port budgets from different
  reference registers (section 2); tile run 12 shows that a flow margin of
  20 ps on the inputs' ``-min`` closes the tile at 480 ps.
