================================================================================
Tile run 9 (trial): the tile at the port budgets of the proposed interface budget
================================================================================

Tile run 9 is a trial, not a build of record. It takes the tile through the
flow to GDS (``make flow-etc_tile-finish FLOW_THREADS=4``) in a clone at
commit 25f8723 with one change in ``constraints/etc_tile.sdc``: the feed
inputs (``feed_valid``, ``feed_data``, ``feed_addr``) carry ``-max 500`` and
``-min -70`` ps, and the outputs ``-max 620`` ps. ``rst_n`` and ``scan_en``
keep ``-max 300`` and ``-min 20`` ps. These are the budgets of the proposed
interface budget (design review C-10 to C-14) with the input hold side set
from the top's measured shares less a margin, as C-11 proposes. No file of
the repository carries the change.

1 First attempt
================================================================================

The first attempt gave ``scan_en`` and ``rst_n`` the feed inputs' budgets as
well. ``repair_timing`` at global route then found 1,708 setup endpoints
failing by up to 174.2 ps at ``u_root_cg.u_icg/SE``: ``scan_en`` reaches
every clock gate's test enable and every flop's SE, and 500 ps of input
budget leaves its tree too little of the cycle. The attempt was stopped and
the control inputs kept at 300 ps.

2 Result
================================================================================

Figures are the flow's (``6_report.json``), at 4 threads; tile run 8 is the
tile of the build of record at 6 threads.

=================================== ==================== ====================
Figure                              Tile run 8           Tile run 9 (trial)
=================================== ==================== ====================
Feed inputs, ``-max`` / ``-min``    300 / 20 ps          500 / -70 ps
Outputs, ``-max``                   300 ps               620 ps
Setup WNS / TNS, slow               +14.3 ps / 0         -50.7 ps / -2,029.5 ps
Hold WNS / TNS, fast                +1.1 ps / 0          -45.1 ps / -4,304.1 ps
Timing repair buffers               1,162                2,473
Cells (no fill)                     23,559               24,873
Utilization                         64.22%               66.33%
=================================== ==================== ====================

The worst setup path (SS) and the worst hold path (FF) both run from
``feed_data`` to a pin register ``buffer_pixels``: the hold delay that
``-min -70`` asks for at FF does not fit beside ``-max 500`` at SS on the
same path. Hold repair at global route inserted 421 hold buffers and
stopped at -16.8 ps against its 12 ps margin; setup repair at global route
had first removed 259 buffers to meet ``-max 500``.

3 What it decides
================================================================================

A tile that carries the input hold side itself costs about 1,300 cells a
copy, about 10,500 in the eight copies, against the top's 2,563 interface
and other hold cells of top run 26, and does not close in one pass. The
interface skew item stays open; the budget change is not adopted.
