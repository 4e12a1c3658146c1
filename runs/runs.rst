================================================================================
Runs
================================================================================

The table lists every run that decided something, at both levels. Setup WNS
and TNS are at the slow corner, hold at the fast corner. Figures of a run that
reached sign-off are sign-off's; the others are the flow's. Records of single
runs are in ``runs/etc_tile/`` and ``runs/etc_top/``.

======= ==== =============== ========== =========== ========= ======== ===== ============ ===========
Level   Run  Stage reached   WNS        TNS         Hold      Overflow DRC   Utilization  Core area
======= ==== =============== ========== =========== ========= ======== ===== ============ ===========
tile    3    global route    +0.8 ps    0           +10.0 ps  0        n/a   67.5%        5,097.9 um2
tile    4    sign-off        +22.7 ps   0           +0.2 ps   0        0     64.7%        5,097.9 um2
tile    5    sign-off (PASS) +14.3 ps   0           +7.1 ps   0        0     64.2%        5,097.9 um2
tile    6    sign-off (PASS) +14.3 ps   0           +7.0 ps   0        0     64.2%        5,097.9 um2
tile    7    sign-off (PASS) +14.3 ps   0           +7.0 ps   0        0     64.2%        5,097.9 um2
tile    8    sign-off (PASS) +14.3 ps   0           +7.0 ps   0        0     64.2%        5,097.9 um2
tile    9    finish (trial)  -50.7 ps   -2,029.5 ps -45.1 ps  0        n/a   66.3%        5,097.9 um2
tile    10   sign-off (FAIL) +16.4 ps   0           -0.1 ps   0        0     64.2%        5,097.9 um2
tile    11   sign-off (FAIL) +12.0 ps   0           -1.5 ps   0        0     65.1%        5,097.9 um2
tile    12   sign-off (FAIL) +8.7 ps    0           +14.0 ps  0        0     65.4%        5,097.9 um2
tile    13   sign-off (FAIL) +54.4 ps   0           +5.3 ps   0        0     63.5%        5,097.9 um2
tile    14   sign-off (PASS) +54.4 ps   0           +5.3 ps   0        0     63.5%        5,097.9 um2
top     15   global route    -339.4 ps  -8,951.8 ps +9.5 ps   0        n/a   57.2%        89,091 um2
top     16   global route    -29.7 ps   -30.8 ps    -40.4 ps  0        n/a   56.4%        93,160.6 um2
top     17   sign-off trial  +18.4 ps   0           -31.5 ps  0        0     57.1%        93,160.6 um2
top     19   sign-off (FAIL) -32.8 ps   -32.8 ps    -19.7 ps  0        0     57.0%        93,160.6 um2
top     21   global route    -37.7 ps   -669.9 ps   +10.1 ps  0        n/a   n/a          93,160.6 um2
top     21 c global route    -125.1 ps  -6,013.6 ps -1.3 ps   0        n/a   n/a          93,160.6 um2
top     22   sign-off (FAIL) -22.5 ps   -22.5 ps    -19.9 ps  0        0     56.9%        93,160.6 um2
top     23   global route    -94.0 ps   -1,757.6 ps +10.1 ps  0        n/a   n/a          93,160.6 um2
top     24   global route    -34.5 ps   -131.4 ps   +9.6 ps   0        n/a   n/a          93,160.6 um2
top     24   sign-off eco    -1.5 ps    -1.8 ps     met       0        0     n/a          93,160.6 um2
top     24   sign-off eco_vt +5.3 ps    0           -4.7 ps   0        0     57.2%        93,160.6 um2
top     25   global route    -11.3 ps   -11.3 ps    +8.4 ps   0        n/a   57%          93,160.6 um2
top     25   sign-off base   -33.6 ps   -33.6 ps    -7.8 ps   0        n/a   n/a          93,160.6 um2
top     25   sign-off (PASS) +6.1 ps    0           +1.3 ps   0        0     57.0%        93,160.6 um2
top     26   sign-off (PASS) +6.1 ps    0           +1.3 ps   0        0     57.0%        93,160.6 um2
top     27   global route    -20.2 ps   -50.5 ps    +10.0 ps  0        n/a   n/a          93,160.6 um2
top     28   global route    -89.6 ps   -323.2 ps   +10.0 ps  0        n/a   n/a          93,160.6 um2
top     28   sign-off (FAIL) +6.5 ps    0           -11.0 ps  0        0     57.1%        93,160.6 um2
top     30   tree (trials)   -0.2 ps    n/a         +10.0 ps  n/a      n/a   n/a          93,160.6 um2
top     31   sign-off (FAIL) +7.8 ps    0           -7.7 ps   0        0     56.8%        93,160.6 um2
top     32   global route    +2.4 ps    0           +6.1 ps   0        n/a   n/a          93,160.6 um2
top     32   sign-off (PASS) +6.2 ps    0           +4.5 ps   0        0     57.0%        93,160.6 um2
======= ==== =============== ========== =========== ========= ======== ===== ============ ===========

Tile run 14 and top run 32 are the build of record of release 1.1: one
``make signoff-record`` from a clean checkout at a0b7293, unchanged while
it ran (``runs/etc_tile/run14.rst``, ``runs/etc_top/run32.rst``). Both
levels read ``SIGNOFF PASS``. The build carries the stager's PITCH repair,
the ECO stage's slew repair and the top's tree of commit 3323c36. Top run
32's hold figure is the worst over all corners (+4.5 ps at SS); its
global-route row gives the flow's figures at that stage. Its flat timing
fails on interface skew, as every earlier build's did.

Tile run 13 and top runs 30 and 31 are the fifth attempt at the interface
skew, the short clock trees of design review CK-1 to CK-4
(``runs/etc_tile/run13.rst``, ``runs/etc_top/run30.rst``,
``runs/etc_top/run31.rst``). Tile run 13 fails only ``record``, the
comparison with tile run 8's row of ``runs/signoff.csv``. Top run 30 is a
series of trials at the tree step from one placement; its row gives trial
17's figures, the flow's after the tree step's repair. Top run 31 is a
development build in tile run 13's folder, with one constraint changed at
global route; it fails ``slack`` (hold at FF), ``clocks``, ``electrical``,
``levels`` and ``record``.

Tile run 8 and top run 26 are the build of record: one ``make
signoff-record`` from a clean checkout at 94f1521, unchanged while it ran,
described in ``runs/etc_top/run26.rst``. Tile runs 10 to 12 and top runs 27
and 28 are the fourth attempt at the interface skew, with the tile's input
budget at 480 ps and a 90 ps tile-clock lead, described in
``runs/etc_top/run27.rst`` (trial from run 26's placement, judged at global
route) and ``runs/etc_top/run28.rst``; none signs off, and their flow
changes are not adopted. Tile runs 10 and 11 miss hold at SS (their hold
column gives the SS figure). Tile run 12 is the tile alone with the flow's
input ``-min`` at 0 ps: it fails only ``record``, the comparison with tile
run 8's row of ``runs/signoff.csv`` (wire length 85,915 um against
82,628 um). Top run 29 was stopped at its tree step when tile run 11
failed. They repeat tile run 7 and top run
25 file for file; only the flat-timing script changed. Tile run 9 is a trial
of a proposed interface budget (``runs/etc_tile/run9.rst``), with the flow's
figures at 4 threads; its detailed route is not checked by sign-off. Tile
run 7 and top run 25 are the build of release 1.0, described in
``runs/etc_top/run25.rst``. Top run 25's ``base`` row is
``signoff --only parasitics,slack,clocks`` on its routed database before the
ECO (trial variant r25a, equal to it); its PASS row is variant ``eco_vt``,
the design of record. Tile run 6 and top run 24 are the build of ``make
signoff-record`` described in ``runs/etc_top/run24.rst``. Tile run 6 equals
tile run 5 in every recorded figure. Top run 24's ``eco`` row is the ECO
stage's result, whose sign-off was stopped after ``slack``; its
``eco_vt`` row is the Vt-swap stage's result, the design of record. Its
hold is worst at FF, at a bank write-data pin (an estimate).
Runs 21 to 23 and the ECO stage on runs 19 and 22 are described in
``runs/etc_top/run22.rst``. Run 22's sign-off fails ``record`` (its figures
differ from run 19's row in ``runs/signoff.csv``) and leaves ``slack`` and
``clocks`` open; its hold is worst at TT, -21.6 ps, with the hold
uncertainty at the tile pins. Top run 15 used a stand-in tile abstract and is an estimate. Top run 17's
sign-off trial could not read its final netlist (section 4 of
``runs/etc_top/run19.rst``); its setup and hold are sign-off's timing with 95
clock nets unannotated. Top run 19 fails only ``slack`` and ``clocks``; its
hold is worst at SS, -52.2 ps. Runs 17 to 20 are described in
``runs/etc_top/run19.rst``. Top utilization is at placement for runs 15 and
16 and sign-off's for runs 17 and 19; tile utilization is at the last stage
reached. Tile run 3 and
top runs 15 and 16 are timed with the flow's estimated parasitics.
