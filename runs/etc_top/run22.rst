================================================================================
Top runs 21 to 23 and the ECO on run 19: interface clocking
================================================================================

These runs take run 19's sign-off misses by cause: hold at the tile pins,
the interface skew that flat timing reads, the stager's clock-pin slew, the
bank clocks and the ECO stage that stopped at DRT-1231. Runs 21 to 23 share
the RTL of commit 43c9113 and the tile of tile run 5 (its views unchanged).
Run 22 is routed; runs 21 and 23 were judged at global route and stopped.

1 Causes found in run 19
================================================================================

1.1 Tile views and flat timing
--------------------------------------------------------------------------------

Sign-off read -52.2 ps of hold at ``u_tile1/feed_data[328]`` at SS, and flat
timing -84.1 ps at the same pin. The tile's SS view gives that pin a hold arc
of 323.03 ps. Timed in the tile at SS with every derate at 1.0, the pin
register's clock arrives at 406.1 ps, the input path takes 67.8 ps and the
register's hold is -15.1 ps: 406.1 - 67.8 - 15.1 = 323.2 ps. The view is
therefore nominal. ``write_timing_model`` drops the 5% derates on the tile's
own clock and input paths, while sign-off derates the tile's delay arcs
(``res_valid`` leaves at 622.1 ps against the view's 596 ps at 11.2 fF).

The hold uncertainty at ``u_tile*/clk_core`` in ``constraints/etc_top.sdc``
puts the missing derate back. With 40 ps (8 + 32) on run 19's database and
signoff's SS parasitics, OpenSTA reads -84.20 ps at that pin, against flat
timing's -84.1 ps. The first form also set 62 ps of setup uncertainty there.
signoff's ``sdc`` check attributed that figure to ``pclk``
(``fail uncertainty/func: pclk setup: 0.062 ns (above 0 and at least 0.15)``,
early run on run 22's netlist), so the setup term was dropped; flat timing
left every tile input at least 160 ps of setup at SS.

1.2 Tap chains and the trunk
--------------------------------------------------------------------------------

Run 19's taps were BUFx4 chains of up to 12 cells, tuned at FF, against a
delay line of ten BUFx8. The two scale differently between corners: flat
timing read ``u_tile1``'s input pairs at +36.5 to +72.5 ps at FF and +93.4
to +176.9 ps at SS. The trunk ran from a stem buffer near the west port, so
column 3's trunk buffer arrived at 208.3 ps at FF against column 1's
94.7 ps (``clock_macros.txt``).

1.3 Stager clock pins
--------------------------------------------------------------------------------

The 44 clock pins over 60 ps at TT are the sinks of the stager's input
branch leaf nets. ``clknet_4_15_0_u_stager.input_clk`` runs from its BUFx12
at x = 41.9 um to flops at x = 85.4 to 115.0 um.

1.4 ECO
--------------------------------------------------------------------------------

The ECO's detailed route stopped at DRT-1231 on
``u_outq.g_entry[1].word[79]$_DFF_P_/SE`` with one site of padding around
every new cell as well, so placement next to new cells is not the cause
alone. A hold endpoint that ``repair_timing`` leaves
(``u_outq.count_q[2]`` from ``m_blk_ready``, -3.4 ps, RSZ-0064) now gets
a delay cell at its own pin: an ECO trial on run 19 without routing took it
to +8.9 ps with one HB1.

2 Runs
================================================================================

The table below lists the runs of this record. Setup is at SS and hold at FF,
with global-route parasitics.

======= ================================================ ========== =========
Run     Change                                           GRT setup  GRT hold
======= ================================================ ========== =========
21      Hold uncertainty at the tile pins; BUFx8 taps;   -37.7 ps   +10.1 ps
        trunk root at the die centre; far leaf sinks
        split by a BUFx4; bank node by estimate
21 c    As 21, and every gated branch more than 15 ps    -125.1 ps  -1.3 ps
        early lifted (15 branches); bank wire counted
22      Leaf drivers moved instead of split; only        -31.1 ps   +10.0 ps
        branches more than 40 ps early lifted (4);
        no bank node taken late
23      As 22, tap target 20 ps ahead of the feeding     -94.0 ps   +10.1 ps
        column stage
======= ================================================ ========== =========

Run 21's worst path was ``m_blk_ready`` to ``u_outq.out_word[73]``: the
output queue's ``out_clk`` branch sat 64 ps before the mean register arrival
at SS, and the east input's budget counts from that mean. Lifting every
branch below -15 ps (run 21 c) moved the mean later and put a BUFx4 into the
stager's input leaves. The west inputs then needed four hold buffers each
(``s_axis_tvalid`` to ``u_stager.in_error``) and missed setup by 125.1 ps.
Run 22 keeps the tree's depth at the stager and lifts only the four
outliers. Its bank clocks land 3 to 11 ps before their targets at SS
(``clock_macros.txt``), against 18 to 58 ps late in run 21.

Run 23 moved the tile pins 20 ps earlier than the feeding column stage. The
delay line grew from 8 to 9 BUFx8 cells, about 31 ps at SS, which moves the
register tree and the mean arrival that the port budgets count from by as
much. The west inputs missed setup by 94.0 ps (``s_axis_tvalid`` to ``u_stager.u_input_cg``). Run
23 was not routed, and its target was not kept.

Run 22's first detailed route was killed by the kernel's OOM killer after
14 minutes, with a second ECO process and run 23's global route beside it
(``Out of memory: Killed process 26193 (openroad.bin)``). It was started
again alone with the ECO.

3 Interface skew with derates
================================================================================

Flat timing now takes each register pair's skew with its check's derates
(the review's C-2). On run 19 at FF, mode func, the inputs' hold-side skew
runs from +24.9 to +131.1 ps against a bound of +6.6 ps, and their
setup-side skew from -93.4 to -25.5 ps against -81 ps
(``build/flat/r19d``). The difference between the two sides of one pair is
the 5% on both clock branches below the split, about 95 ps at FF. With the
tile's input hold budget of -min 20 ps no tap setting meets both bounds:
the hold side needs the pair's midpoint at -40 ps or less at FF, and the
setup side -34 ps or more. The tile has to take more of its input hold
itself, or its tree has to become shorter.

4 ECO stage
================================================================================

The ECO stage (``make top-eco``) reads a routed database with signoff's
parasitics, repairs setup, then hold with the HB delay cells, gives each
hold endpoint that ``repair_timing`` leaves a delay cell of its own, pads
every new cell by one site while the old cells stay locked, and routes the
changed nets again. On DRT-1231 it now destroys every signal wire and runs
global and detailed route again.

Both ECOs of this record stopped at DRT-1231 in their incremental detailed
route, on scan pins of the output queue's FIFO flops:

- on run 19 (variant ``eco3``), at ``u_outq.g_entry[1].word[79]$_DFF_P_/SE``
  in the third iteration, as in both ECOs of run 19's record;
- on run 22 (variant ``r22eco``), at ``u_outq.g_entry[13].word[31]$_DFF_P_/SI``
  in the third iteration, after 563 new cells and one Vt swap.

Both fell back to the full route. The cause is not found: neither pin's
cell is new or moved, and one site of padding keeps new cells off them.

On run 22 with signoff's parasitics the ECO's repair read, before routing:

========================= ========== ==========
Figure                    Before     After
========================= ========== ==========
Setup, SS                 -22.5 ps   +12.0 ps
Hold, worst of SS and FF  -35.9 ps   +2.1 ps
Hold endpoints failing    591        0
New cells                 -          563
========================= ========== ==========

The setup miss was ``u_tile5/res_valid`` to the output queue's row-1,
column-1 path gate (``u_outq.g_row[1].g_column[1].u_path_cg.u_icg/ENA``);
one Vt swap mended it. The hold misses were at the tile pins, with the hold
uncertainty there: ``u_tile1/feed_data[224]`` was the worst.

The ECO on run 22 (variant ``r22eco``) fell back to the full route after its
DRT-1231 and ended with 343 violations after 64 iterations, most of them
metal spacing on M1 and M2 between the output queue's gated-clock nets and
the supply rails (``eco_route_drc.rpt``). Its result is not used. The ECO
session had not read the platform's routing layers (clocks on M4 to M7),
which the flow sets at floorplan; ``eco.tcl`` now sources
``FASTROUTE_TCL`` first. A second ECO on run 22 with that change
(variant ``r22eco2``, far leaf sinks split at 40 um, 608 new cells) stopped
at DRT-1231 on the same pin, ``u_outq.g_entry[13].word[31]$_DFF_P_/SI``,
in its third iteration, so the routing layers are not the cause of the
DRT-1231. Its full route was still running when this record was written,
and its result is not reported.

5 Run 22 sign-off and flat timing
================================================================================

Run 22 is routed with no overflow and 0 DRC. Its flow read the top SDC with
62 ps of setup uncertainty at the tile pins as well, which was dropped
before commit 9d92f07; its sign-off reads the SDC of that commit.
``signoff`` (``run22_signoff.txt``) passes 27 checks, leaves ``slack`` and
``clocks`` open, and fails ``record``, whose reference row in
``runs/signoff.csv`` is run 19's. The table below compares the figures of
each violation class with run 19.

=================================== ==================== ====================
Figure                              Top run 19           Top run 22
=================================== ==================== ====================
Sign-off setup, SS                  -32.8 ps             -22.5 ps
Sign-off hold, SS / TT / FF         -52.2 / -29.5 /      -18.9 / -21.6 /
                                    -19.7 ps             -19.9 ps
Hold uncertainty at the tile pins   8 ps                 40 / 31 / 24 ps
Hold endpoints failing (FF)         119                  48
Flat setup, SS                      -47.7 ps             -38.4 ps
Flat hold, SS / TT / FF             -84.1 / -51.9 /      -17.9 / -19.8 /
                                    -35.6 ps             -18.8 ps
Clock-pin slew at TT                93.0 ps, 44 pins     98.9 ps, 33 pins
Hold buffers (``hold*``, routed)    2,460                1,957
Clock skew, registers (sign-off)    -                    203.5 ps
Static IR drop, worst rail          0.92%                1.01% (7.04 mV)
Power at TT                         64.33 mW             64.44 mW
Placed cells                        24,099               23,606
Utilization                         56.98%               56.94%
SLVT, all placed cells              12.68%               12.72%
Scan flush, 20 chains               PASS                 PASS
=================================== ==================== ====================

The hold figures of run 22 include the hold uncertainty at the tile pins,
which sign-off of run 19 did not have; run 19 read with it gives -84.2 ps
at SS. Sign-off and flat timing now read the same hold at the tile pins
within 1 ps at SS (-18.9 against -17.9 ps). The setup miss is the
``res_valid`` gate enable of section 4. Flat timing's worst setup path,
-38.4 ps, starts at ``u_tile5/u_pack.res_valid`` and ends at the same gate;
its other 31 failing setup endpoints are not interface paths, and were not
read further.

The clock-pin slew is not mended: every stager leaf net held the tree
builder's dummy load, so the leaf-driver move left it out, and its BUFx12
stayed at x = 44 um with sinks up to x = 115 um. The leaf test now lets the
dummy loads move with their driver; on run 22's routed database it finds
49 leaf nets, the stager's among them. No run has used that yet.

The interface skew, now taken with each check's derates, does not fit the
budget at any corner (``run22_flat_timing.txt``): at FF the inputs' hold
side runs from +52.6 to +140.4 ps against +6.6 ps (section 3).

``make clock-report`` on run 22 (``run22_clock_report_slow.txt`` and
``_fast.txt``) puts the top's ``clk_core`` registers at 687.9 to 891.3 ps at
SS, mean 781.6 ps (run 19: 772.9 to 957.5 ps, mean 849.5 ps). Each bank
is within 26 ps of that mean but ``u_bank2.u_ram``, 46 ps after it at SS;
its target is its own writers' mean less 25 ps, and those flops sit late
(``clock_macros.txt``: 891.6 ps against a target of 896.5 ps before the
delay line).
