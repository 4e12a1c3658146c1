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
