================================================================================
Top run 25: bank clocks on taps of their own, and make signoff unchanged
================================================================================

Tile run 7 and top run 25 are one ``make signoff-record`` on an empty
``build/``, in a fresh clone at commit 103e76c, with no file changed while
it ran. Tile run 7 equals tile runs 5 and 6 in every figure that ``signoff``
records. The top's flow differs from run 24's in the bank clock chains
(section 1) and in the Vt-swap stage (section 2). ``make signoff`` now runs
the tile's sign-off beside the top's flow (``TILE_JOBS = 6``).

1 Bank clocks
================================================================================

Run 24 hung ``u_bank1`` and ``u_bank2`` straight on the upper tree net
``clknet_2_0_0_clk_core_regs``, with no tap cell. Their chains had no
floor, and the node estimate left out the long wire's load on the tree's
net: that net carried 114 fF, with 544 ps of slew at the bank pins at FF.
Both banks came 123 and 136 ps after their targets at SS, and hold repair
at the tree step faced -58.3 ns of hold TNS, mostly on the two banks'
write data.

``flow/etc_top/post_cts.tcl`` now gives every bank chain at least one
BUFx8, and stands the chain's first cell at its tree node: the tree's net
carries one buffer input, and the first cell drives the wire to the bank.

The trial variant r25a took run 24's placed database through the new tree
step and global route in the working copy. The build of record repeats its
tree step exactly (``clock_macros.txt`` equal byte for byte).

=================================== ==================== ====================
Figure                              Top run 24           Top run 25
=================================== ==================== ====================
Bank pins against target at SS,     +10.5, +123.5,       -5.0, -8.1, +2.1,
tree step (``clock_macros.txt``)    +136.0, -2.6 ps      +34.8 ps
Bank lead on the register mean at   -30.8, -194.2,       -6.4, +6.2, +26.9,
SS, sign-off netlist (clock report) -185.9, +38.2 ps     +33.9 ps
Hold TNS before repair, tree step   -58,257 ps           -20,415 ps
Setup at global route, slow         -34.5 ps (9 ends)    -11.3 ps (1 end)
Hold cells (``hold*``), routed      4,490                1,894
Hold cells after the ECO            5,150                2,563
=================================== ==================== ====================

``u_bank3`` lies 34.8 ps after its target at the tree step: its nearest
node is late at SS, and the floor of one cell adds a stage. It stays 33.9 ps
ahead of the register mean in the sign-off netlist, so it still holds its
inputs. The banks' view is typical only: bank arrivals and bank paths are
estimates.

2 Vt-swap stage
================================================================================

Run 24's stage swapped 18 hold cells to SLVT on the path into
``u_bank2.u_ram/wd_in[22]`` and took the last 4.7 ps of hold at FF, which
the stage does not load. Hold cells (``hold*``, ``eco_hold*`` and every HB
cell) now keep their Vt, and a swap stands only where every hold path
through the cell keeps ``ECO_VT_HOLD_MARGIN`` (20 ps) at SS.

On run 24's ECO result (variant r24vt, ``signoff --only slack``) the
stage made 3 swaps in place of 21; hold was met at every corner (+5.8 ps
worst) and setup read -1.5 ps at SS. On run 25 the ECO leaves setup at
+6.1 ps, above the stage's 5 ps margin, and the stage makes no swap.

3 The build
================================================================================

``make signoff-record`` ran in a clone at 103e76c from 16:35 to 19:53
UTC (3 h 18 min; 8 threads for the top, 6 jobs for the tile's sign-off
beside it). No file of the clone changed while it ran. Both sign-off runs
read ``SIGNOFF PASS``. The make ended with status 2 on one measurement
alone, flat timing (section 4); every other measurement passed.

A first build at 50ff9b6 (clone r25) ran the same flow files and started
1 h 39 min earlier. Its only difference is ``signoff/pending``, which still
held run 24's two FF hold rows. Its top sign-off read ``SIGNOFF FAIL``: 28
checks pass and ``slack`` fails only on "nothing fails under the pending
row ... remove the row". The rows went at 103e76c, and the build of record
started on it. Both builds give the same figures: ``signoff``'s figures
line, ``clock_macros.txt``, ``runs/signoff.csv`` and the flat-timing
summary are equal.

``signoff --only parasitics,slack,clocks`` on the routed top before the
ECO (variant r25a, equal to run 25's ``base``) read setup -33.6 ps at SS
from ``u_tile1/res_valid`` to the output queue's row-0, column-1 path gate,
hold -3.5, -7.4 and -7.8 ps (SS, TT, FF) at ``u_tile1/feed_data[221]``,
and ``port_skew`` 56.2 ps at ``u_stager.beat_q[4]`` against 46.25 ps.

The ECO stage added 669 cells and resized 3. It moved ``u_stager.beat_q[4]``
from a leaf at +56.7 ps to one at +5.7 ps from the mean, and gave five
hold endpoints left by ``repair_timing`` a delay cell each.
``u_outq.count_q[4]`` kept its hold miss at the stage's estimate, since a
delay cell broke its setup; sign-off reads it met. Its detailed route
finished with 0 violations and no DRT-1231.

4 Sign-off and measurements
================================================================================

``signoff run signoff/etc_top.toml -D variant=eco_vt --record`` reads
``SIGNOFF PASS``. ``etc_tile`` reads ``SIGNOFF PASS`` in the same build
(``run25_signoff.txt``).

=================================== ==================== ====================
Figure                              Top run 24 (eco_vt)  Top run 25 (eco_vt)
=================================== ==================== ====================
Sign-off setup, SS / TT / FF        +5.3 ps at SS        +6.1 / +134.9 /
                                                         +183.5 ps
Sign-off hold, SS / TT / FF         +14.6 / +11.2 /      +19.2 / +3.2 /
                                    -4.7 ps              +1.3 ps
Failing endpoints                   1 hold (FF)          none
Clock-pin slew at TT                58.1 ps              59.4 ps
Port skew, ``clk_core``, SS         passed               41.9 ps of 46.25 ps
Flat setup, SS                      +3.6 ps              +4.6 ps
Flat hold, func SS / TT / FF        +14.6 / +11.2 /      +17.7 / +3.4 /
                                    -4.7 ps              +1.3 ps
Flat hold, shift FF                 -4.7 ps              -0.03 ps at
                                                         ``u_outq.count_q[4]``
Input hold-side skew, FF            +15.1 to +113.3 ps   +50.6 to +113.8 ps
Input hold-side skew, SS            not recorded         +107.0 to +223.4 ps
Input setup-side skew, SS (min)     -154.1 ps            -83.6 ps
Output setup-side skew, SS (max)    not recorded         +203.8 ps
Vt swaps                            21                   0
Placed cells (sign-off)             26,739               24,164
Utilization                         57.22%               57.00%
Static IR drop, worst rail          1.03% (7.23 mV)      1.02% (7.11 mV)
Power at TT                         63.39 mW             64.38 mW
SLVT, all placed cells              12.54%               12.68%
Idle / quarter power ratio          8.66% / 30.54%       8.72% / 30.58%
Scan flush, four-state reset        PASS, PASS           PASS, PASS
DRC, LVS                            0, pass              0, pass
=================================== ==================== ====================

Scan flush through all 20 chains, four-state reset, SLVT share and power
ratios pass in the make's measurements (``run25_power_ratio.txt``); the
clock report is in ``run25_clock_report_slow.txt`` and
``run25_clock_report_fast.txt``. The floorplan check, run after the make,
passes 21 of 21 items on variant ``base`` (``run25_floorplan_check.txt``);
on ``eco_vt`` its utilization item cannot run, since that variant keeps no
``2_floorplan.odb``, and the ECO moves no macro, pin or row. Utilization
of ``eco_vt`` is 57.00% (``scripts/utilization.tcl``).

Flat figures are ``make flat-timing``'s (``run25_flat_timing.txt``). Flat
timing fails on two counts:

- Interface skew, against the tile's port budgets (+6.6 ps on the inputs'
  hold side at FF, +43.4 ps at SS, -81 ps on the setup side, +118 ps on the
  outputs' setup side). This is the open item of runs 19 to 24 (design
  review C-1, C-9).
- Hold -0.03 ps in mode shift at FF at ``u_outq.count_q[4]``, from the
  input port ``m_blk_ready``. Sign-off reads +1.3 ps there. Flat timing
  counts the port budgets from the top's registers alone, and signoff also
  counts the tiles' and banks' clock pins into the mean; the two references
  differ by about 1.3 ps.

5 Release runs
================================================================================

``signoff run --release`` at both levels on the same build:

- ``etc_tile``: SIGNOFF PASS, 28 checks, ``lock`` included
  (``build/signoff-release/etc_tile``).
- ``etc_top``: SIGNOFF PASS, 30 checks, ``lock`` and ``record`` included
  (``build/signoff-release/etc_top``). It ran beside the make's own top
  sign-off, on the same databases.

Both verdicts are in ``run25_release.txt``.

6 Hand-off views
================================================================================

``make handoff`` on the same build wrote every view and passed every
read-back: LEF and Liberty at SS, TT and FF (371 signal pins, supplies
``VDD`` and ``VSS`` as POWER and GROUND pins in the LEF and as ``pg_pin``
in the Liberty), the GDS against both routed databases, and the twelve
timing sessions of netlist, SPEF and SDC. ``make handoff-selftest`` then
saw each check fail on its damaged view, the new supply case among them
("FAIL Liberty SS has no pg_pin VDD"). On run 24 the LEF and Liberty
check had failed: ``write_timing_model`` gives the supplies as plain input
pins, which ``scripts/handoff_abstract.tcl`` now turns into ``pg_pin``
groups with a ``voltage_map``.

7 Open
================================================================================

- Interface skew and the flat-timing miss of section 4.
- Clock-pin slew at TT is 59.4 ps against 60 ps at
  ``u_feeder.tile_feed_valid[3]``: 0.6 ps of room.
