================================================================================
Top run 32: release 1.1, with the stager's PITCH repair
================================================================================

Top run 32 is the top half of one ``make signoff-record`` on an empty
``build/`` in a fresh clone at commit a0b7293, with no file changed while it
ran, from 22:41 to 00:51 UTC (2 h 10 min; the tile half is tile run 14,
``runs/etc_tile/run14.rst``). The top's flow, its ECO stages and its
sign-off ran at 8 threads. It is the build of release 1.1.

1 What changed from top run 31
================================================================================

- RTL, ``rtl/etc_stager.sv``: a bin takes ``PITCH`` in the cycle of the
  ``ENABLE`` decision that lets its beat 0 in. The register ``pitch_q``
  (24 flops, clock gate ``u_pitch_cg``) samples ``config_pitch`` in every
  cycle at a bin boundary, and the slot takes ``pitch_q``. Before, the slot
  took ``config_pitch`` two cycles after that decision, so a control
  transfer between the two samples gave a bin the old ``ENABLE`` and the
  new ``PITCH`` (release 1.0 has this fault).
- Bench: the top's list runs ``test=reset_race`` and no longer
  ``test=corners``, which moved to the tile's list (``signoff``'s
  ``design`` check allows twelve runs). ``reset_race`` fails on the former
  RTL at block 456 (address 3a20e6 expected, f7571d seen) and passes on
  this one: 9 bins started with the old values, 15 held.
- ECO stage (``flow/etc_top/eco.tcl``): ``repair_design`` with the flow's
  20% slew and capacitance margins on ``signoff``'s extracted parasitics,
  before the timing repair. It found 12 nets over the margin, inserted 10
  buffers and resized 2 cells.
- Tree: commit 3323c36, judged at the tree step in top run 30, is built
  here: no group, part or leaf spans more than 40 um, and the port
  registers' gates are lifted.
- Constraints: those of commit c61ef77 from the first stage (top run 31
  took them from global route on).
- The folder is new, so the tile's GDS is the one that tile run 14 signed
  off, and ``levels`` passes.

2 Before and after
================================================================================

=========================================== ================ ================ ================
Figure                                      Top run 26 (1.0) Top run 31       Top run 32 (1.1)
=========================================== ================ ================ ================
Sign-off                                    PASS             FAIL             PASS
Setup WNS at SS (sign-off)                  +6.1 ps          +7.8 ps          +6.2 ps
Hold WNS, SS / TT / FF (sign-off)           +19.2 / +3.2 /   -- / -- /        +4.5 / +8.9 /
                                            +1.3 ps          -7.7 ps          +7.9 ps
Register insertion, mean, SS / TT / FF      746.9 / -- /     442.1 / 320.8 /  462.7 / 337.1 /
                                            413.1 ps         251.3 ps         265.1 ps
Clock-pin slew at TT (bound 60 ps)          59.4 ps          113.7 ps         37.1 ps
Port skew at SS, ``func`` (bound 46.25 ps)  41.9 ps          47.6 ps          27.8 ps
Data pins over the slew limit               0                75               0
Hold cells (``hold*``, final netlist)       2,563            2,044            2,160
Placed cells, top                           24,164           --               23,148
Inputs' hold side, worst, SS / TT / FF      +148.2 / +101.1  +106.6 / +88.6   +127.3 / +88.0
(bounds +48.4 / +25.1 / +11.6 ps)           / +74.0 ps       / +76.0 ps       / +69.2 ps
Inputs' setup side, worst (bound -81 ps)    -42.9 ps (SS)    -104.7 ps (SS)   -82.4 ps (FF)
Outputs' setup side, worst, SS (bound       +138.9 ps        +125.3 ps        +157.2 ps
+118 ps)
Views more optimistic than flat timing      not judged       up to 16.9 ps,   up to 11.3 ps,
                                                             5 checks, shift  3 checks, shift
SLVT share, all placed cells                12.68%           14.72%           14.68%
IR drop, top, worst rail                    1.02%            0.96%            1.09% (7.66 mV)
Idle / quarter-rate standard-cell power     8.72% / 30.58%   9.49% / 31.07%   11.80% / 32.70%
                                            of 42.23 mW      of 38.76 mW      of 39.74 mW
=========================================== ================ ================ ================

Hold cells are counted as in top run 31: the cells named ``hold*`` in
sign-off's final netlist (1,542 HB4, 616 BUFx2, 2 HB1). The ECO stage
added 172 of them.

3 Sign-off
================================================================================

``SIGNOFF PASS``, 28 checks; ``record`` was written, not compared
(``run32_signoff.txt``). Among them:

- ``slack``: setup +6.2 ps at SS at
  ``u_outq.g_row[1].g_column[1].u_path_cg.u_icg/ENA`` from ``m_blk_ready``;
  hold +4.5 ps at SS at ``u_stager.g_entry[0].data[115]`` (scan input),
  +8.9 ps at TT, +7.9 ps at FF, the same in ``func`` and ``shift``
  (``run32_worst_paths.txt``).
- ``clocks``: clock-pin slew 37.1 ps at TT (0 of 6,161 pins over 60 ps);
  port skew 27.8 ps at SS in ``func``, ``u_stager.in_user[4]`` at 490.5 ps
  against the mean of 462.7 ps (0 of 272 port registers over); pclk 5.7 ps.
- ``electrical``: every pin within its slew and capacitance limits.
- ``bench`` (16 of 16, ``test=reset_race`` among them), ``gatesim`` (24 of
  24), ``mutants`` (93.3% of all, 80.0% in control logic; the same six
  survivors as before), ``coverage`` (100% of lines and branches),
  ``equiv``, ``rtl``, ``drc`` (0), ``lvs``, ``routing`` (0 router
  violations), ``ir`` (1.09%, 7.66 mV), ``power`` (61.88 mW, of which the
  banks and tiles 58.39 mW), ``levels`` and ``goals`` (0.5077 pixel per
  cycle; die 93,582 um2).

4 Flat timing and the measurements
================================================================================

``make measurements`` ran at a0b7293 in the same build.

- ``make flat-timing`` fails (``run32_flat_timing.txt``). Setup +23.7,
  +128.3 and +175.6 ps and hold +4.5, +8.9 and +5.3 ps at SS, TT and FF in
  ``func``; every register timed. The views are no more optimistic than
  flat timing at any interface endpoint in ``func``; in ``shift`` they are
  at ``scan_out[0]`` setup of ``u_tile0`` (2.3 ps at TT, 11.3 ps at FF) and
  ``u_tile1`` (5.2 ps at FF), on slacks of 7.7 ns. Interface skew fails
  (table above; ``signoff/pending``).
- ``make clock-report``: ``run32_clock_report_slow.txt``, ``_typ``,
  ``_fast``. The banks lead the register mean by 10.5 to 59.9 ps at SS; the
  tile pins lead it by 139.8 to 209.4 ps.
- Scan flush: 20 chains, 29,937 flops in the top and its tiles, and the
  tile's 2 chains of 2,973 flops, on sign-off's final netlists.
- SLVT: 14.68% of 203,692 placed cells, every tile copy counted (1.15% at
  the top, 16.42% in the tile).
- Power ratios (``run32_power_ratio.txt``, typical corner, top cells and
  eight tiles): 39.74 mW at full rate, 13.00 mW at quarter rate (32.70%,
  bound 40%), 4.69 mW idle (11.80%, bound 15%). Of the top's 2.90 mW idle,
  the ungated leaves, parts and mid buffers of the register tree draw
  1.12 mW and ``u_pitch_cg``'s leaf and part 0.03 mW (``signoff``'s
  per-instance power of the idle run).
- Four-state reset: ``make measurements`` at a0b7293 ran it on the RTL of
  both levels (pass). ``make reset-x`` at commit fcc0ef8 then ran it on
  this build's final netlists that ``signoff`` wrote: tile pass in 6 s,
  top (with the tile's netlist in each ``etc_tile``) pass in 47 s, 0
  unknown samples; ``make reset-x-selftest`` passes on the same netlists.
- Floorplan check (``make flow-etc_top-check-3_place``,
  ``run32_floorplan_check.txt``): 21 of 21 targets.

The build is not signed off. Sarcolite-ETC: requirements signs a design off
when one ``make signoff`` gives ``SIGNOFF PASS`` at every level and the
project's own scripts pass; here both levels read ``SIGNOFF PASS`` and
``make flat-timing`` fails, so ``make signoff`` ended with status 2. Release
1.1 goes on from this build with both misses listed in ``signoff/pending``.
Until commit d2eec05 the README and the integration notes called release
1.1 signed off on the strength of ``SIGNOFF PASS`` alone.

5 The interface skew
================================================================================

The chains to the tile pins are tuned at the tree step on placement
parasitics (``run32_clock_macros.txt``); in the routed clock report the
pins stand 8.8 to 40.8 ps earlier at SS than that estimate (``u_tile1``
357.8 ps estimated, 320.8 ps routed; ``u_tile6`` 294.1 and 253.3 ps).
Column 1's stage, which feeds ``u_tile1`` and ``u_tile5``, spreads by
50.1 ps at SS in the tree step's estimate, so those tiles
span both sides of the inputs' window (hold side up to +127.3 ps, setup
side down to -69.6 ps at SS). The item stays open with the same cause as in
top run 31.

6 Release runs and hand-off
================================================================================

``signoff run --release`` at both levels on this build, from the main
checkout with the lock compared (``run32_release.txt``):

- ``etc_tile``: ``SIGNOFF PASS``, 28 checks, ``lock`` and ``record``
  included (``build/signoff-release/etc_tile``).
- ``etc_top``: ``SIGNOFF PASS``, 30 checks, ``lock`` and ``record``
  included (``build/signoff-release/etc_top``).

They started at commit fcc0ef8, which recorded ``runs/signoff.csv``;
commits 520951f to 21f0b9d, which change run records, the text of
``signoff/pending``'s own rows and documents, landed while they ran. Both
runs were repeated at commit e370afa with no commit during them, and read
``SIGNOFF PASS`` again with the same 28 and 30 checks
(``run32_release_final.txt``).

``make handoff`` on this build wrote the views (47 entries in
``MANIFEST.txt``: the top's GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF and SDC of both levels) and passed every read-back: LEF against
Liberty, the GDS against the routed databases, and the timing sessions of
netlist, SPEF and SDC at three corners in both modes at both levels.
``make handoff-selftest`` then saw each check fail on its damaged view
(LEF and Liberty without ``apb_pslverr``, ``VDD`` as a plain input, a GDS
without ``etc_tile``, an SDC with ``m_blk_valid`` renamed).
