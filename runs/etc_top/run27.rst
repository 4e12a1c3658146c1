================================================================================
Top run 27 (trial): a 80 ps tile-clock lead, judged at global route
================================================================================

Top run 27 is a trial, not a build of record. It takes top run 26's placed
database (``3_place.odb`` of the build at 94f1521) through the tree step and
global route with ``TOP_TILE_CLOCK_ADJUST=80`` on make's command line
(``make flow-etc_top-do-cts flow-etc_top-do-5_1_grt FLOW_VARIANT=adj
FLOW_THREADS=4``), with tile run 8's views. It tests the lead of
specification section 11.3 before a full build, with the interface skew
measured at the tile's reference register (commit eb7974f).

1 The tree
================================================================================

``post_cts.tcl`` keeps each tile pin where the trunk and its taps put it
and lengthens the register tree's delay line from 7 to 12 BUFx8 cells, so
that the top's registers come later. The tap chains keep their lengths
(2 to 6 cells). The banks' targets move 148 ps later at SS, with the
registers that feed them.

========================== ===================== =====================
Figure                     Top run 26            Top run 27 (trial)
========================== ===================== =====================
Tap target lead            0 ps                  80 ps
Delay line                 7 x BUFx8             12 x BUFx8
Bank targets at SS         776.0 to 830.5 ps     924.2 to 978.7 ps
Hold cells at global route 1,894                 3,185
Setup WNS, flow, global    -11.3 ps              -20.2 ps
route (slow)
========================== ===================== =====================

Hold cells are instances named ``hold*`` in ``5_1_grt.odb``. The 1,291 more
are on the tiles' outputs into the output queue, whose hold side the lead
shortens (design review C-15).

2 Flat timing at global route
================================================================================

``make flat-timing-grt`` (commit of this record) reads the trial's global
routes with estimated parasitics and tile run 8's sign-off files
(``run27_flat_grt.txt``). The same target on run 26's own global route
(``run26_flat_grt.txt``) gives the gap between estimated and sign-off
figures, tile by tile; ``scripts/flat_predict.py`` adds that gap to the
trial's figures (``run27_prediction.txt``).

================================= ============ ============ ===============
Figure, worst over the 8 tiles    Run 26       Run 27 at    Run 27,
                                  sign-off     global route predicted
================================= ============ ============ ===============
Inputs' hold side, FF (<= 11.6)   +74.0 ps     -28.7 ps     -0.7 ps
Inputs' hold side, TT (<= 25.1)   +101.1 ps    -35.3 ps     +1.7 ps
Inputs' hold side, SS (<= 48.4)   +148.2 ps    -45.0 ps     +6.9 ps
Inputs' setup side, SS (>= -261)  -42.9 ps     -271.0 ps    -204.4 ps
Input setup slack, SS             176.3 ps     -36.0 ps     +47.0 ps
Outputs' setup side, SS (<= 118)  +138.9 ps    -35.2 ps     -2.2 ps
================================= ============ ============ ===============

At global route, run 26's inputs' hold side reads 12.5 to 41.7 ps lower
at FF than at its sign-off, and 27.8 to 59.9 ps lower at SS, tile by tile;
its input setup slack reads 31.7 to 113.8 ps lower at SS. The estimated
clock wires are shorter than the extracted ones, and the ECO repairs setup
after routing. The trial's own figures at global route fail
the input setup side at SS (-271.0 ps for ``u_tile6``) and input setup
slack (-36.0 ps at ``u_tile6/buffer_address[16]``); corrected, both pass.

3 What it decides
================================================================================

The lead meets every interface bound in the prediction, with the least
margin on the inputs' hold side at FF (12.3 ps) and on input setup slack at
SS (47.0 ps). A lead of 90 ps moves both by about 10 ps at FF and 18 ps at
SS: 22 ps of margin at FF and about 29 ps of input setup slack at SS. Tile
run 10 and top run 28 build the change with 90 ps (``runs/etc_top/run28.rst``).
The predictions carry the gap of one build to another and are estimates:
top run 28's new placement gave a different register tree, and its figures
missed the prediction.
