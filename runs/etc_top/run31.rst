================================================================================
Top run 31: the short clock trees, built
================================================================================

Top run 31 is the first full build of the changed clock plan: the top's flow
to GDS, the bump field's check, sign-off's parasitics, the ECO stage, its
parasitics, the Vt-swap stage and the top's sign-off (``make signoff-top``),
then the project's measurements (``make measurements``), at 8 threads. It
ran in the folder of tile run 13 (``runs/etc_tile/run13.rst``), whose tile
it uses, after that folder was brought to commit 31cf9a6, from 12:41 to
about 15:10 UTC. It is a development build, not a build of record:

- At global route the top's constraints changed in that folder to those of
  commit c61ef77: the setup uncertainty at the tile clock pins rose from
  146, 109 and 93 ps to 150 ps at SS, TT and FF, since sign-off's ``sdc``
  check holds every setup uncertainty to pclk's 150 ps (CI's early sign-off
  at 31cf9a6 failed on it). Stages before global route read the former
  figures.
- ``make signoff-top`` merged the tile's GDS again before the top's flow
  (the merge step found its inputs newer after the checkout changed), so
  the tile's GDS is no longer the one that tile run 13's sign-off judged,
  and the top's ``levels`` check fails on that alone.

1 The tree
================================================================================

The tree is the one of top run 30's trial 17 (``runs/etc_top/run30.rst``),
built on this build's own placement (``run31_clock_macros.txt``).

========================================= ====================== ======================
Figure                                    Top run 26 (1.0)       Top run 31
========================================= ====================== ======================
``clk_core`` entry                        west edge, on the      north edge, x =
                                          spine's axis           223.452 um
Register tree                             tree builder, 7-cell   hand-built trunk, no
                                          delay line             delay line
Trunk at SS, flow: centre / halves /      --                     154 / 231 to 232 /
columns                                                          278 to 282 ps
Mean register insertion (sign-off         746.9 / -- / 413.1 ps  442.1 / 320.8 /
``clocks``), SS / TT / FF                 (top run 25)           251.3 ps
Tile pins against targets, flow, tree     -6.7 to +6.2 ps (FF)   least margin to the
step                                                             bounds -10.5 to
                                                                 +18.3 ps
Column-stage spread, flow, FF             --                     12.3 to 46.2 ps
Clock-pin slew at TT (sign-off)           59.4 ps                113.7 ps, 199 of 6,137
                                                                 pins over 60 ps
Port skew at SS (sign-off)                41.9 ps                47.6 ps, 15 of 272
                                                                 port registers over
                                                                 46.25 ps
Hold cells, final netlist (``hold*``)     2,563                  2,044
========================================= ====================== ======================

Hold cells are counted as before: the cells named ``hold*`` in sign-off's
final netlist (release 1.0 counted its HB and ``hold*`` BUF cells, 2,563;
the 16 HB cells that stand for a gate in the ungated parts of the new tree
are clock cells and not counted).

2 Sign-off
================================================================================

``SIGNOFF FAIL``: 25 checks pass; ``slack``, ``clocks``, ``electrical``,
``levels`` and ``record`` fail (``run31_signoff.txt``).

- ``slack``: setup +7.8 ps at SS; hold -7.7 ps at FF in ``func`` and
  ``shift`` on 5 of 16,158 endpoints, ``u_stager.in_beat[2]`` to
  ``u_stager.g_entry[1].addr[2]``. The stager entry's leaf is the slow one
  below.
- ``clocks``: clock-pin slew 113.7 ps at TT at
  ``u_stager.g_entry[1].addr[4]``, 199 pins over 60 ps. The leaf
  ``clock_leaf_u_stager_g_entry_1__u_entry_cg_u_icg_7``, a BUFx16f, drives
  18 registers spread over x = 14.6 to 117.0 um: the stager's entry
  registers lie in rows along the banks, and the parts were cut by count
  alone. Port skew 47.6 ps at SS: the output queue's ``out_word`` registers
  at 394.5 ps against the mean of 442.1 ps.
- ``electrical``: 75 pins over the 320 ps slew limit at SS, worst 368.8 ps
  at ``_14154_/A1``: ``place8988``, a BUFx5 from placement's repair, drives
  113 loads, and no later repair fixed it.
- ``levels``: the tile's GDS was merged again after its sign-off (above).
- ``record``: the figures differ from release 1.0's row of
  ``runs/signoff.csv``, as they must.

Sign-off passes, among the rest, ``drc``, ``lvs``, ``routing``,
``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``bench``, ``mutants`` (93.3%
of all, 80.0% in control logic), ``coverage``, ``ir`` (0.956%, 6.69 mV),
``power``, ``goals`` (0.5077 pixel per cycle) and ``sdc``.

3 Flat timing and the measurements
================================================================================

``make flat-timing`` (``run31_flat_timing.txt``) fails. Setup and hold
across both levels read +9.2 and -7.7 ps (SS and FF) in ``func`` and
``shift``, the same hold miss as sign-off's. The views are no more
optimistic than flat timing at any interface endpoint in ``func`` at any
corner (8,032 checks a corner); in ``shift`` they are, at ``scan_out[0]``
setup of five tiles, by up to 16.9 ps at FF on slacks of 7.7 ns.

Interface skew, the worst pair of each side per tile, ps:

========== ======================== ======================== ======================
Corner     Inputs, hold side         Inputs, setup side        Outputs, setup side
           (bound)                   (bound -81)               (bound +118)
========== ======================== ======================== ======================
SS         -20.3 to +106.6 (+48.4)   -104.7 to +33.8           +20.9 to +125.3
TT         -22.6 to +88.6 (+25.1)    -83.7 to +36.0            +10.5 to +98.7
FF         -21.1 to +76.0 (+11.6)    -69.4 to +34.5            +4.1 to +82.0
========== ======================== ======================== ======================

Release 1.0's build (top run 26, measured the same way) reached +148.2,
+101.1 and +74.0 ps on the inputs' hold side at SS, TT and FF, and its
inputs' setup side held at -42.9 ps or more. On the inputs' hold side the
pairs of one tile now spread by 29 to 92 ps at SS. Three causes stand out:

- The chains are tuned at the tree step, on placement parasitics with M5
  wires, to a least margin of -10.5 to +18.3 ps. After routing the pins
  stand at 254.1 to 298.5 ps at SS (clock report), late against their
  column stages: every tile's inputs exceed the hold side's bound at SS, by
  19.4 to 58.2 ps.
- ``u_tile1`` and ``u_tile5``, fed by column 1, span both sides: the column
  stage feeding them spreads by about 50 ps (the late leaves of that gate).
- ``u_tile4``'s pin, reached under the banks, is the latest (298.5 ps).

The clock report (``run31_clock_report_slow.txt``, ``_typ``, ``_fast``):
``clk_core`` registers at 442.1 ps mean at SS (394.5 to 552.1 ps), 320.8 ps
at TT and 251.3 ps at FF, against 746.9 ps at SS in release 1.0; the banks
lead the mean by 27.8 to 44.6 ps at SS; the tile pins lead it by 143.5 to
187.9 ps. The tile's own tree adds 231.8 ps at SS (tile run 13), so a tile
register sees the clock about 500 ps after the top's port, against about
800 ps in release 1.0.

Scan flush (20 chains) passes on the final netlists of both levels. The
four-state reset passes on both levels' RTL, not on their final netlists:
``make checks`` ran it on the RTL file lists. SLVT is 14.72% of 203,301
placed cells, every tile copy counted (1.23% at the top, 16.42% in the
tile). Standard-cell power
(``make power-ratio``, top cells and eight tiles, typical corner): 38.76 mW
at full rate, 12.04 mW at quarter rate (31.07%, bound 40%) and 3.68 mW idle
(9.49%, bound 15%), against 42.23 mW, 30.58% and 8.72% in release 1.0. In
idle the tiles' stage gates and the tree above them now see every clock
edge, where the root gate used to stop them; their share of the idle figure
was not measured apart.

4 What follows
================================================================================

Commit 3323c36 answers the clock-pin slew and the port skew at the tree step
(top run 30, trial 18): no group, part or leaf spans more than 40 um, and the
port registers' gates are lifted from 15 ps before the mean. Register clock
pins over 60 ps at SS fall from 305 to 7 in the flow's estimate. The data
slew on ``place8988``'s net and the stager's hold need a repair of slew in the
ECO stage and a build. Neither is built yet.
