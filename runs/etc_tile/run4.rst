================================================================================
Run 4: tile hold cells after the clock tree
================================================================================

Run 4 takes the placement of run 3 (``3_place.odb``, unchanged) through the
clock tree, global and detailed routing and fill to GDS, and through one full
sign-off run. It fixes the branch trim after the tree, the delay cells at the
input ports and a hold margin of 6 ps.

1 Cause
================================================================================

Run 3 inserted 2,467 hold buffers after the tree and 8 after global routing.
Utilization rose from 61.8% at placement to 67.5% after the tree. The tree of
run 3 was built again from its ``3_place.odb`` and timed before repair, with
placement parasitics. The endpoints with negative hold slack fall into three
kinds, given in the following table.

=================================== ============================= =============================
Endpoints                           FF                            SS
=================================== ============================= =============================
Pin registers, D (``buffer_*``)     423, mean -29.8, worst -34.5  423, mean -67.1, worst -75.2
Scan hops, SI                       200, mean -19.8, worst -36.7  120, mean -35.7, worst -53.1
``reset``, ``handoff``              1, -22.3                      1, -43.8
=================================== ============================= =============================

The causes are these:

* The tree builder balances the pin gate's branch (``u_pin_cg``, 408
  registers) and the 14 ungated registers against the two gating levels of
  the rest with seven ``delaybuf`` cells each (``CTS-0036 inserted 37 delay
  buffers``). It overshoots by one: these registers reach the clock 19.6 ps
  (FF) and 33.5 ps (SS) after the mean of all 2,973 registers.
* An input's reference register and the pin register share no clock path
  credit, so the 5% derates act on the whole insertion: 0.1 x 436 ps = 44 ps
  at SS and 22 ps at FF, against the input -min budget of 20 ps. A pin
  register at the mean still fails hold by about one delay cell.
* Stitched by location alone, 1,106 of the 2,973 scan hops cross from one
  gate's branch to another's. Such a hop shares the clock only up to the
  root, and the derates on the rest take about 18 ps at FF. With 35 ps of
  clock to QN, 8 ps of uncertainty and the hold time, a crossing hop fails
  unless its capture branch is early. 96 of the 194 failing hops at FF run
  from ``u_current_cg`` to ``u_pin_cg``, whose registers lie side by side.

The input -min budget of 20 ps rests on the column register's clock to QN at
FF. That derivation supports no larger figure at FF, so the budget is
unchanged.

2 Fixes
================================================================================

* ``clock_balance`` (``flow/common/clock_balance.tcl``) runs first in
  ``POST_CTS_TCL``. It removes the ``delaybuf`` cell nearest a branch while
  the branch stays no earlier than the mean less 5 ps at both corners, and
  only where every register below the cell is in that branch. Run 4 removed
  one ahead of ``u_pin_cg`` and one ahead of the ungated registers::

    [INFO FLW-0772] clock_balance: u_pin_cg.u_icg, 408 registers, 1 of 7 delay buffers removed, +5.0 ps slow, +7.3 ps fast from the mean
    [INFO FLW-0772] clock_balance: clk_core, 14 registers, 1 of 11 delay buffers removed, -2.3 ps slow, +9.0 ps fast from the mean

* The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair
  after the tree. The platform bars them with every ``*xp*`` cell. ``HB4xp67``
  gives 34 ps at FF in the area of one ``BUFx4``.
* ``repair_input_hold`` (``flow/common/repair.tcl``) gives each data input
  the smallest delay cell as its port buffer that meets the hold margin, in
  place of one inserted buffer per pin register::

    [INFO FLW-0781] repair_input_hold: 409 port buffers now delay cells, 0 still under 6 ps

* ``HOLD_SLACK_MARGIN`` fell from 10 to 6 ps.

3 Results
================================================================================

The figures of runs 3 and 4 are compared in the following table. Flow figures
use placement or global-route parasitics. Sign-off figures come from
``signoff run signoff/etc_tile.toml`` on the run's ``6_final.odb``.

======================================== ================ ================
Figure                                   Run 3            Run 4
======================================== ================ ================
Hold buffers, tree + global route        2,467 + 8        306 + 19
Port buffers as delay cells              0                409
Utilization, placement                   61.8%            61.8%
Utilization, after the tree              67.5%            64.7%
Utilization, final                       not routed       64.7%
Pin registers against the mean, FF / SS  +19.6 / +33.5 ps +6.3 / +8.1 ps
Setup WNS at global route, slow          +0.8 ps          +7.9 ps
Hold WNS at global route, fast           +10.0 ps         +6.0 ps
Router DRC markers                       not routed       0
Sign-off setup, func, SS                 not run          +22.7 ps
Sign-off hold, func and shift, FF        not run          +0.2 ps
Sign-off hold, func and shift, SS        not run          +4.9 ps
======================================== ================ ================

Of the 325 hold buffers, 304 sit on scan inputs (SI). The worst hold
endpoint at sign-off is a scan hop between two branches::

    Startpoint: g_lane[0].u_lane.pixel[11]$_DFF_P_
    Endpoint: u_base.level5[17]$_DFF_P_
                                            0.0002   slack (MET)

4 Sign-off
================================================================================

26 checks pass. ``record`` fails: ``runs/signoff.csv`` has no row for
``etc_tile``. Other figures of the run: 23,092 cells without fill and taps,
3,234 of them SLVT (14.0%), 4.94 mW on the workload at TT, static drop 0.24%
(VSS, 1.66 mV) against 1.0%, 0 DRC markers in the judged rules (10,502 in the
14 rules that stock blocks break), port register skew 34 ps at SS against
46 ps.

5 Open after run 4
================================================================================

* The scan hops between branches still take 304 hold cells. Run 5 stitches
  each chain gate by gate.
* Sign-off read hold 5.8 ps under the flow's margin at FF. Flat timing reads a
  block's hold another 4 to 6 ps lower, so 6 ps leaves no room at the top.
* The 57 registers on the root gate's own branch stay 17 ps (FF) and 27 ps
  (SS) after the mean: their seven delay buffers are shared with gated
  branches below.
