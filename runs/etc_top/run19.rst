================================================================================
Runs 17 to 20: the top's clock trunk, routing, GDS and first sign-off
================================================================================

Runs 17 to 20 take ``etc_top`` from the placement of run 16 (runs 17, 18 and
20) or from its floorplan (run 19) to GDS and sign-off, with the tile abstract
of tile run 5. Each top run uses 4 threads. Run 19 is the run that the
README's figures come from.

1 Cause
================================================================================

Run 16 left three faults open after global route:

* 3,313 hold buffers after the clock tree. The tile clock pins hung on the
  register tree up to 221 ps after their target, and no trunk existed.
* Hold -40.4 ps on 392 endpoints at the fast corner, most of them top scan
  hops into the feed stages.
* Setup -29.7 ps from ``u_tile4/feed_ready``, whose tile was clocked late.

2 Clock plan as built
================================================================================

``flow/etc_top/post_cts.tcl`` builds the plan of the architecture, section
Clocks and scan, after the tree builder has clocked the top's registers:

* The register tree's stem, the single-load buffers from ``clk_core`` to its
  first branch, is split at its buffer nearest the die's centre.
* A BUFx12 trunk runs west and east from the split along the spine's axis,
  one buffer a column.
* Each tile's clock pin hangs on its column's trunk buffer through a chain of
  BUFx4 tap buffers at the pin. The chain length is corrected by measured
  arrival at the fast corner in up to four rounds, and the last cell takes
  the size whose arrival lies nearest the target.
* The register tree continues from the split through a delay line of BUFx8
  cells. Its length is set so that the latest tile pin, with no tap buffer,
  leads its target by 10 ps. Run 19 needs 10 cells.
* The target of a tile pin, at the fast corner, is the midpoint of two
  means: the arrival at the top flops that feed the tile, and at those that
  take its outputs, found through the output queue's muxes. The tile's
  insertion delay to its interface registers, 218.6 ps (``max_clock_tree_path``
  of its fast view), is subtracted.
* The banks hang on the register tree, each 25 ps at the slow corner before
  the flops that write it.

The pin arrivals of run 19 at the flow's placement estimate are listed below
(``clock_macros.txt`` of run 19).

========== ========== ========== ====== ================
Macro      Target     Pin        Taps   Trunk net
========== ========== ========== ====== ================
u_tile0    296.1 ps   298.1 ps   10     clock_trunk_net_0
u_tile4    296.8 ps   297.9 ps   10     clock_trunk_net_0
u_tile1    313.1 ps   309.3 ps   12     clock_trunk_net_1
u_tile5    286.7 ps   277.1 ps   10     clock_trunk_net_1
u_tile2    329.7 ps   318.8 ps   9      clock_trunk_net_2
u_tile6    296.2 ps   285.8 ps   7      clock_trunk_net_2
u_tile3    298.2 ps   287.0 ps   4      clock_trunk_net_3
u_tile7    276.3 ps   270.7 ps   3      clock_trunk_net_3
========== ========== ========== ====== ================

The trunk buffers arrive at 111.6, 94.7, 153.3 and 208.3 ps at the fast
corner, from west to east. ``u_bank1.u_ram`` lands 54 ps after its slow-corner
target: its tree node has no tap buffer to remove. This is open.

3 Runs
================================================================================

=== ====================================================== ===================
Run Change                                                 Outcome
=== ====================================================== ===================
17  Trunk, delay line, tile targets as the mean of all     Routed to GDS in
    interface flops                                        54 min of detailed
                                                           route, 0 DRC
18  Nets of the trunk, taps and delay line named apart     Stopped in detailed
    from their buffers                                     route; run 19
                                                           supersedes it
19  Scan chains by clock gate; tile targets midway         Routed to GDS;
    between feed and capture flops; only north input       sign-off in section
    nets held; design repair 20% inside slew and           5
    capacitance limits
20  Run 19 with ``CTS_CLUSTER_DIAMETER`` = 25 um           Clock tree only,
                                                           not adopted
=== ====================================================== ===================

The flow's figures at each stage are compared below: setup at the slow
corner, hold at the fast corner, both with the flow's parasitics.

=========================================== ================ ================
Figure                                      Run 17           Run 19
=========================================== ================ ================
Hold buffers in the clock-tree database     3,456            2,058
Setup / hold after the tree's repair        +0.6 / -5.2 ps   -0.4 / -3.9 ps
Global-route overflow                       0                0
Global-route wire length                    571,101 um       580,307 um
Setup after global route                    -15.3 ps         -6.6 ps
Hold after global route                     +6.9 ps          -2.1 ps
=========================================== ================ ================

Run 20 builds the same tree with a cluster diameter of 25 um, to shorten the
leaf nets whose clock slew signoff reads over 60 ps at the typical corner
(section 4). Its worst leaf keeps the same slew, 100 ps at the slow corner
estimate, since that net is a level of the stager's gated branch, not a sink
cluster: 13 ``u_stager.in_user`` flops spread along the 10.8 um-wide stager
strip at the west edge. Run 20 goes no further.

4 Run 17's sign-off trial
================================================================================

``signoff run signoff/etc_top.toml --out build/signoff/etc_top_r17`` took
28 min on 6 cores and failed 12 checks (excerpt in ``run17_signoff.txt``):

* The nets of the trunk, tap chains and delay line had their drivers' names.
  Yosys refused the final netlist, which stopped ``equiv``, ``rtl``,
  ``structure``, ``crossings``, ``gatesim``, ``power`` and ``ir``, and
  OpenSTA's ``read_spef`` dropped the 95 nets' parasitics (``parasitics``).
  Runs 18 and 19 name them ``*_net_N``.
* ``slack``: hold -31.5 ps at FF from ``u_tile3/res_addr[20]`` into the output
  queue, 180 endpoints. Setup met with +18.4 ps.
* ``clocks``: port registers up to 86 ps from the mean at SS (limit
  46.25 ps); clock-pin slew 75.9 ps at TT on 32 pins (limit 60 ps).
* ``electrical``: 7 pins over the 0.32 ns slew limit at SS: the held net of
  ``scan_end_2`` to ``scan_out[17]`` and six feed inverters that drive both
  tiles of column 3.
* ``record``: no top row in ``runs/signoff.csv`` yet.

``drc``, ``lvs``, ``routing``, ``macros``, ``grid``, ``placement``, ``bench``,
``coverage``, ``mutants`` and ``goals`` passed.

5 Run 19's sign-off
================================================================================

Run 19's results were copied into the flow variant ``base`` and judged by
``signoff run signoff/etc_top.toml --record -j 8`` (signoff 1.6d, 29 min).
27 checks pass; ``slack`` and ``clocks`` fail. The log excerpt is in
``run19_signoff.txt``, the worst path of every mode, corner and side in
``run19_worst_paths.txt``, and the drop summary in ``run19_ir.txt``.

=========================================== ===================================
Figure                                      Run 19, sign-off
=========================================== ===================================
Setup, func, SS / TT / FF                   -32.8 / +120.3 / +173.9 ps
Hold, func, SS / TT / FF                    -52.2 / -29.5 / -19.7 ps
Setup, shift, SS                            +701.5 ps
Failing endpoints                           1 setup; 130, 126 and 119 hold
                                            (SS, TT, FF), all but one at
                                            ``u_tile1``'s feed pins
Clock-pin slew at TT                        93.0 ps, 44 pins over 60 ps
Port registers from the mean                within 46.25 ps at every corner
Mean register clock arrival, SS / FF        849.5 / 465.7 ps
Placed top cells                            24,099 (cells inside the tiles
                                            not counted)
Cells in all levels                         184,294
Utilization                                 56.98%
DRC / LVS / routing                         0 violations / passed / passed
Static IR drop, VDD / VSS                   0.82% / 0.92% (limit 2.0%)
Power, workload run                         64.33 mW, of which 61.67 mW in
                                            macros (eight tiles at 4.941 mW,
                                            four banks)
=========================================== ===================================

Every failing item is in ``signoff/pending`` with its reason. Both failures
come from the clock:

* ``u_tile1``'s clock pin leads the mean register arrival by 173.1 ps at FF,
  against the tile's own insertion of 211.1 ps (``make clock-report``). The
  flow placed it within 4 ps of its target at the placement estimate. The
  tile is therefore clocked late: its feed pins miss hold and its
  ``res_valid`` misses setup into the output queue's path gate.
* The stager's input flops sit along the 10.8 um-wide stager strip at the
  west edge, and the leaf nets of their gated branch run about 100 um. Their
  clock-pin slew reaches 93.0 ps at TT.

6 ECO stage
================================================================================

``make top-eco`` repairs the routed database with signoff's parasitics of the
slow and fast corners (``flow/etc_top/eco.tcl``): setup first, then hold with
the kit's delay cells at a 5 ps margin, with the old cells locked while the
new ones are legalized, then a new global and detailed route of the changed
nets, filler cells and the final report. On run 19 it swapped the threshold
voltage of one cell, which took setup from -32.8 to +10.4 ps, and inserted
153 delay cells, which took hold from -52.2 to -3.4 ps at the sign-off
parasitics. Repair stopped at the one endpoint left, ``u_outq.count_q[2]``
from ``m_blk_ready`` (RSZ-0064).

The first ECO's detailed route stopped 27 minutes in with DRT-1231: the pin
``u_outq.g_entry[1].word[79]/SE`` of an untouched flop had no access point
beside a new delay cell. The second ECO also takes the wires off the nets of
the old cells within 1 um along the row of each new cell (320 cells, 245
nets), and widens that reach and routes again should the router stop. Its
outcome is in section 8.

7 The project's measurements
================================================================================

Each script reads signoff's final netlists and parasitics of top run 19 and
tile run 5. Each is seen to fail on a broken input by its self-test.

=============================== ============================================= ========
Measurement                     Result                                        Verdict
=============================== ============================================= ========
Scan chain flush                20 chains, 29,913 flops, each pattern out     Pass
                                after its length with SDFH's inversion
Four-state reset (RTL)          0 unknown outputs at both levels              Pass
SLVT share                      12.68% of 206,619 cells (top 1.53%, each      Pass
                                tile copy 14.16%)
Power ratios, standard cells    full rate 42.18 mW, quarter rate 12.86 mW     Pass
                                (30.49%), idle 3.63 mW (8.60%)
Utilization                     56.98% on the routed top (target 56%)         Pass
Floorplan and scan targets      21 of 21 targets on the routed top            Pass
Static IR drop, top plus tile   VSS 0.92% + 0.27% = 1.19%, VDD 0.82% +        Pass
                                0.23% = 1.05% (limit 3%)
Clock report, FF                top registers 431.2 to 508.5 ps (skew         -
                                77.3 ps); tile registers 194.3 to 225.0 ps
                                (skew 30.7 ps); tile pins lead the top's
                                mean by 173.1 to 239.6 ps
Flat timing                     see below                                     Fail
=============================== ============================================= ========

The power figures are eight copies of the tile's own runs plus the top's
cells; the banks are left out (``run19_power_ratio.txt``). The drop inside a
tile comes from the tile's sign-off under this commit's configuration, which
feeds it at the top's M7 vias.

Flat timing (``make flat-timing``, ``run19_flat_timing.txt``) links both
levels' final netlists with each level's extracted parasitics, one session a
corner and mode, and reads worse figures than sign-off's tile views:

============ ========== ========== ========= ========= ======================
Corner, mode Setup      Hold       Setup     Hold      Interface skew
                                   misses    misses
============ ========== ========== ========= ========= ======================
SS, func     -47.7 ps   -84.1 ps   25        183       -78.5 to +176.9 ps
TT, func     +112.5 ps  -51.9 ps   0         160       -61.4 to +109.5 ps
FF, func     +172.1 ps  -35.6 ps   0         148       -49.5 to +72.5 ps
FF, shift    +842.3 ps  -1.9 ps    0         1         -30.1 to +57.1 ps
============ ========== ========== ========= ========= ======================

At FF the mean interface skew per tile and direction runs from -34.9 ps
(``u_tile3``, out of the tile) to +54.8 ps (``u_tile1``, into the tile). The
flow placed every tile pin within 11 ps of its target at the placement
estimate. With signoff's extraction the pins lead the top's mean register
arrival by 173.1 to 239.6 ps against the tile's 211.1 ps insertion, up to
38 ps off, and the skew over one tile's register pairs spans up to 67.4 ps
(``u_tile1``, out of the tile, -10.3 to +57.1 ps). Closing DR-12 needs
the tile pins set from the extracted clock, and the interface registers of
each tile balanced.

8 ECO outcome
================================================================================

The second ECO on run 19 reached the same repair and took the wires off 245
nets. Its detailed route ran two iterations (774, then 373 violations) and
stopped again with DRT-1231 at the same pin,
``u_outq.g_entry[1].word[79]/SE``. The retry at a 2 um reach was stopped by
hand before its end, since it could not finish with its sign-off in this
session. The pin's access is therefore lost to the new cell's place, not to
old wires: the next ECO keeps new cells off old cells' pins (placement
padding before legalization) or moves that flop. No ECO result is signed
off, and the README's figures are run 19's without the ECO.

9 Open
================================================================================

* Top timing by sign-off: setup -32.8 ps on one path and hold misses at
  ``u_tile1``'s feed pins at every corner (``signoff/pending``). The ECO
  stage answers these on the tile views; flat timing needs the clock fix
  below as well.
* DR-12: the tile pins are set at the placement estimate and land up to
  38 ps off with extraction; flat timing reads interface skew from -49.5 to
  +72.5 ps at FF. The next step sets each tile's tap chain from the
  extracted clock (the flat-timing script's per-tile skew) and balances the
  top's interface registers of each tile.
* Clock-pin slew at TT: the stager's gated branch needs leaf nets split
  along its strip, or its input flops placed closer together.
* ``u_bank1.u_ram`` is clocked 45.9 ps after the mean register arrival at
  FF; its tree node has no tap buffer to remove, and the bank tuning needs a
  second choice of node.
* ``make signoff`` has not run end to end from a clean checkout.
