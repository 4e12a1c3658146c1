================================================================================
Top run 24: make signoff from a clean checkout, and the ECO stage closed
================================================================================

Run 24 is the first build of both levels by ``make signoff`` on an empty
``build/``. Tile run 6 is its tile; it equals tile run 5 in every figure that
``signoff`` records (``runs/signoff.csv``). The flow of the top differs from
run 22's in the leaf-driver move, which now carries the tree builder's dummy
loads with their driver, and in the SDC's tile-pin terms (setup uncertainty
dropped at commit 9d92f07). This record also covers the ECO trials on run 22
that found the stage's faults.

1 ECO stage on run 22
================================================================================

Each trial below is ``make top-eco`` on run 22's routed database with
signoff's parasitics of run 22 (``build/signoff-only/r22-parasitics``).

========= ======================================== ===========================
Variant   Change                                   Result
========= ======================================== ===========================
r22eco3   On DRT-1231, the stuck pin's cell and    DRT-1231 at
          its row neighbours lose their wires and  ``u_outq.g_entry[13]
          detailed route runs again                .word[31]/SI`` in the 3rd
                                                   iteration, cleared in one
                                                   round; then 351 violations
                                                   from the 3rd to the 64th
                                                   iteration
r22eco4   Neighbours' clock nets keep their        0 violations after the 4th
          wires; the non-default rule comes off    iteration, no DRT-1231
          every net before detailed route
========= ======================================== ===========================

Of the 351 violations of r22eco3, 329 were metal spacing on M1 and M2;
97 of the 158 nets in them carried the tree's non-default rule (double
spacing), most of them the output queue's gated-clock roots beside the
rails, and 23 of the 158 had lost their wires to the ECO. ``drt::check_drc``
reads no violation in the same area of run 22's routed database, so the
violations came from rerouting under the rule. signoff holds every net to
the LEF's spacing (``routing``: "nets with a non-default rule were held to
the LEF's spacing"), so the rule is dropped for the ECO's route only; wires
already routed keep their shapes.

``signoff --only parasitics,slack,clocks`` on r22eco4
(``build/signoff-only/r22eco4``) read setup +10.2 ps at SS and no miss at
the tile pins, but hold -25.2 ps from ``s_axis_tlast`` to
``u_stager.in_done`` and ``port_skew`` 70.9 ps at ``u_stager.in_store``
against 46.25 ps. The ECO's leaf split (35 BUFx4 on leaf nets with sinks
beyond 40 um) had put a stage into the stager's leaves. The split is off by
default since (``ECO_LEAF_REACH = 0``): the tree step's leaf move now holds
the slew (section 2).

2 Run 24 before the ECO
================================================================================

``signoff --only parasitics,slack,clocks`` on run 24's routed database
(``build/signoff-only/base-clocks`` of the clean build):

- Clock-pin slew at TT passes at every pin: the leaf move took 70 leaf
  drivers to their sinks (run 22: 20), the stager's among them.
- ``port_skew`` fails: ``u_stager.beat_q[4]`` at +67.2 ps and
  ``u_stager.used_q[2]`` at +66.0 ps from the mean at SS, against 46.25 ps.
  Their leaf drivers had moved into the stager strip, away from the tree.
- Setup -57.3 ps on 12 endpoints, from ``u_tile1/res_valid`` to the output
  queue's row-0, column-1 path gate, and from the stager to ``u_bank2``'s
  write data (an estimate: typical-only bank view).
- Hold -5.1, -12.2 and -13.8 ps (SS, TT, FF) from ``scan_in[2]`` to
  ``u_tile1/scan_in[0]``; no miss at the feed pins.

3 ECO stage faults found on run 24
================================================================================

The first three ECOs of run 24 each stopped at a fault of the stage:

- GRT-0703 in the first setup move (UnbufferMove): the incremental global
  router found no segment at a merged net's pin. Setup repair now runs
  without buffer removal.
- An assertion in ``sta::Properties`` in the loop that gives each hold
  endpoint left by ``repair_timing`` a delay cell: the loop read path ends
  found before its first insertion. It now names the endpoints first.
- DPL-0033 after routing: an upsized cell (``place8829``, BUFx6f) was
  locked in place over its neighbour. Resized cells now stay free in
  legalization.

The stage also moves a port register that lies more than 36 ps from its
clock's mean at SS to a leaf net of the same gated branch within 30 um whose
sinks arrive nearest the mean (``clock_port_releaf`` in
``flow/common/clock_leaf.tcl``). On run 24 it moves five stager port
registers: ``beat_q[4]`` (+67.6 ps) and ``used_q[2]`` (+66.0 ps) to leaves
at +19.8 and +14.8 ps, and ``beat_q[0]``, ``beat_q[5]`` and ``beat_q[7]``
(+38.1 to +41.9 ps) to the leaf at +19.8 ps. Six more stager port
registers lie between +38.3 and +45.4 ps with no nearer leaf in reach,
inside the 46.25 ps bound.

4 The build of record
================================================================================

``make signoff-record`` started on an empty ``build/`` in a fresh clone at
commit 5c2618a, in a folder outside the working copy. Tile run 6 read
``SIGNOFF PASS`` there (26 checks; ``lock`` not applicable, since that
clone had no locked limits beside it). The faults of section 3 were mended
while the top's flow ran, and the clone took each fix (``git pull``)
before the step that reads it:

- The tile, and the top up to its routed database, ran with the files of
  5c2618a, except ``flow/common/clock_leaf.tcl``, which gained procedures
  that only the ECO stage calls before the top's tree step read it.
- The ECO stage (variant ``eco``) ran at 4638b4c, whose flow files equal
  5fa946d's.
- The Vt-swap stage (variant ``eco_vt``), the top's sign-off and the
  measurements ran at befe1b2, after the stage was added to ``make
  signoff`` (0a97934) and mended three times (below). The steps after
  the ECO stage ran by hand, in ``make signoff``'s order.

The ECO result routed with 0 violations and no DRT-1231, with 660 new and
19 resized cells and five port registers moved to nearer leaf nets. Its
sign-off, stopped after ``slack``, passed hold and ``clocks`` and read
setup -1.5 ps at SS from ``m_blk_ready`` to ``u_outq.count_q[0]`` (through
an HB4 cell that the ECO had added on a placement estimate) and -0.3 ps at
``u_bank2.u_ram/wd_in[22]``. The Vt-swap stage took these without moving a
cell. Its three fixes:

- The resizer's Vt move by ``-sequence`` is not accepted by this OpenROAD
  ("Invalid move type"): the stage swaps cells itself.
- Its first sessions read the SDC before the parasitics, with the blocks'
  clock pins out of the mean, so the port budgets counted from another
  register than signoff's: ``count_q[0]`` read +20.4 ps there. The
  session is now set up as signoff's, and reads -0.03 ps.
- Path ends found before a swap crashed the session after it
  (``sta::PathExpanded``); the cells are now named first.

It made 21 swaps to SLVT on four paths, 18 of them hold cells.

5 Sign-off and measurements
================================================================================

The first sign-off of ``eco_vt`` (``signoff run ... --record``) read
``SIGNOFF FAIL``: 28 checks pass and ``slack`` fails on one endpoint at FF.
Its figures are ``runs/signoff.csv``'s. The pending rows for that miss were
added while it ran; the second run, with them, reads ``SIGNOFF OPEN``: 29 checks
pass, ``record`` among them, and ``slack`` is open (``run24_signoff.txt``).

=================================== ==================== ====================
Figure                              Top run 22           Top run 24 (eco_vt)
=================================== ==================== ====================
Sign-off setup, SS                  -22.5 ps             +5.3 ps
Sign-off hold, SS / TT / FF         -18.9 / -21.6 /      +14.6 / +11.2 /
                                    -19.9 ps             -4.7 ps
Failing endpoints                   1 setup, 48 hold     1 hold (FF)
Clock-pin slew at TT                98.9 ps, 33 pins     58.1 ps, none over
Port skew (``clocks``)              passed               passed
Flat setup, SS                      -38.4 ps             +3.6 ps
Flat hold, SS / TT / FF             -17.9 / -19.8 /      +14.6 / +11.2 /
                                    -18.8 ps             -4.7 ps
Input hold-side skew at FF          +52.6 to +140.4 ps   +15.1 to +113.3 ps
Input setup-side skew, SS (min)     -106.0 ps            -154.1 ps
Hold cells (``hold*``, routed)      1,957                5,150
Placed cells                        23,606               26,739
Utilization                         56.94%               57.22%
Static IR drop, worst rail          1.01% (7.04 mV)      1.03% (7.23 mV)
Power at TT                         64.44 mW             63.39 mW
SLVT, all placed cells              12.72%               12.54%
Scan flush, 20 chains               PASS                 PASS
DRC, LVS                            0, pass              0, pass
=================================== ==================== ====================

Run 22's flat figures are from before its ECO, with the tiles' registers in
the port budgets' mean; run 24's are from ``make flat-timing`` on the
final netlists (``run24_flat_timing.txt``). Flat timing and sign-off read
the same hold miss, at ``u_bank2.u_ram/wd_in[22]``.

The miss comes from the bank clocks. ``u_bank1`` and ``u_bank2`` hang on
``clkbuf_2_0_0_clk_core_regs`` with no tap (``clock_macros.txt`` of the
tree step: 123 ps after their target at SS). At FF that net carries
114 fF, and the bank pins see 544 ps of slew and 240 ps of wire. Their
clocks arrive 186 and 194 ps after the register mean at SS
(``run24_clock_report_slow.txt``). Run 24 carries 5,150 hold cells
against run 22's 1,957; how many sit on the banks' write inputs was not
counted. The Vt-swap stage
checks hold at SS only, and its swaps of that path's hold cells took the
last 4.7 ps at FF. Run 22 chose other nodes for the banks (within 46 ps
of the mean); the cause of run 24's choice is not found.

6 Release runs
================================================================================

``signoff run --release`` at both levels, on the same build:

- ``etc_tile``: SIGNOFF PASS, 28 checks, ``lock`` included
  (``build/signoff-release/etc_tile``).
- ``etc_top``: SIGNOFF FAIL, 29 checks pass and ``slack`` fails on the
  pending hold miss (``build/signoff-release/etc_top``).

Both verdicts are in ``run24_release.txt``.

7 Open
================================================================================

- The hold miss of section 5 and the bank clocks behind it: the bank
  node choice of ``flow/etc_top/post_cts.tcl`` must give each bank a
  buffered tap near its pin, and the Vt-swap stage must check hold at FF.
- Interface skew: the tiles' port budgets (design review C-1, C-9).
