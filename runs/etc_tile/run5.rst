================================================================================
Run 5: tile scan chains by clock gate, first sign-off pass
================================================================================

Run 5 places the tile again from ``2_floorplan.odb`` and takes it through the
clock tree, global and detailed routing and fill to GDS. It changes the scan
stitching and the hold margin of run 4. Its ``6_final.odb`` passes sign-off.

1 Cause
================================================================================

After run 4, 304 of the 325 hold buffers sat on scan inputs (SI). Stitched by
location alone, 1,106 of the 2,973 hops ran between two clock gates'
branches. Such a hop shares the clock only up to the root. The 5% derates on
the rest take about 18 ps at FF, so most of these hops fail hold unless the
capturing branch is early.

Sign-off of run 4 read hold at +0.2 ps at FF, against a flow margin of 6 ps.
Flat timing reads a block's hold another 4 to 6 ps lower, so the tile kept no
room for the top.

2 Fixes
================================================================================

* ``scan_stitch`` (``flow/common/scan_stitch.tcl``) takes a new argument,
  ``by_gate``. The chains are still cut from one serpentine over the core,
  chain 0 in the west half and chain 1 in the east half. Inside each chain,
  the flops of one gate follow in a serpentine of their own, and the gates
  follow from west to east. ``flow/etc_tile/post_global_place.tcl`` sets it::

    [INFO FLW-0713] scan_stitch: chain 0 scan_in[0] to scan_out[0] on clk_core, 1486 flops, 13 hops between gates, ends in BUFx2_ASAP7_75t_R
    [INFO FLW-0713] scan_stitch: chain 1 scan_in[1] to scan_out[1] on clk_core, 1487 flops, 26 hops between gates, ends in INVx1_ASAP7_75t_R

* ``HOLD_SLACK_MARGIN`` rose from 6 to 12 ps: 6 ps for the gap between the
  flow and sign-off seen in run 4, and 6 ps for flat timing. 17 of the 409
  input ports stay under 12 ps with ``HB4xp67`` as port buffer and take one
  inserted buffer each.

3 Results
================================================================================

The figures of runs 4 and 5 are compared in the following table. Sign-off
figures come from ``signoff run signoff/etc_tile.toml`` on each run's
``6_final.odb``. Hold slack is the same in ``func`` and ``shift``.

========================================= ================= =================
Figure                                    Run 4             Run 5
========================================= ================= =================
Scan hops between gates                   1,106             39
Hold buffers, tree + global route         306 + 19          47 + 7
Port buffers as delay cells               409               409
Cells, fill and taps aside                23,092            22,815
SLVT cells                                3,234 (14.0%)     3,230 (14.2%)
Utilization, placement / final            61.8% / 64.7%     61.8% / 64.2%
Signal wire length                        80,709 um         82,628 um
Setup WNS at global route, slow           +7.9 ps           +0.4 ps
Setup, ``func``, SS / TT / FF             +22.7 / +298.2 /  +14.3 / +282.5 /
                                          +399.4 ps         +401.2 ps
Setup, ``shift``, SS                      +7,227 ps         +7,219 ps
Hold, SS / TT / FF                        +4.9 / +1.7 /     +7.3 / +7.0 /
                                          +0.2 ps           +7.1 ps
TNS, setup and hold                       0                 0
Port register skew, SS                    34.1 ps           19.5 ps
Mean clock latency, SS                    411 ps            409 ps
Clock skew                                62 ps             59 ps
Power, workload at TT                     4.94 mW           4.94 mW
Static drop, VSS / VDD                    0.237% / 0.211%   0.244% / 0.205%
DRC markers, router / deck                0 / 0             0 / 0
========================================= ================= =================

The worst setup paths at SS are the subblock sums::

    Startpoint: buffer_pixels[202]$_DFF_P_
    Endpoint: u_base.sum[20]$_DFF_P_
                                            0.0143   slack (MET)

The worst hold path at FF is an input::

    Startpoint: feed_valid (input port clocked by clk_core)
    Endpoint: handoff$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
                                            0.0071   slack (MET)

4 Sign-off
================================================================================

The run with ``--record`` ends in ``SIGNOFF PASS etc_tile: 26 passed`` and
writes the tile's row to ``runs/signoff.csv``. A plain run on the same
database then ends in ``SIGNOFF PASS etc_tile: 27 passed``, ``record``
included. Mutants: 26 of 30 over all modules and 16 of 20 in control logic
are caught. Coverage is 100% of lines and branches. ``make flow-etc_tile-check-6_final`` passes all 15 targets.
The abstract (LEF and one Liberty view a corner, without the driving cell) is
written again from ``6_final.odb``.

The floorplan check stopped on a routed database, since ``dbWire`` has no
shape list in this OpenROAD. Its routing-layer target now reads each wire
through ``dbWireDecoder``. With the target lowered to M4 on the same
database it fails with 859 signal nets above M4.

5 Runs
================================================================================

The runs of the tile are listed in the following table.

=== ============= ========== ===== ========== ======== ===== ===========
Run Stage reached WNS        TNS   Hold       Overflow DRC   Utilization
=== ============= ========== ===== ========== ======== ===== ===========
3   global route  +0.8 ps    0     +10.0 ps   0        n/a   67.5%
4   sign-off      +22.7 ps   0     +0.2 ps    0        0     64.7%
5   sign-off      +14.3 ps   0     +7.1 ps    0        0     64.2%
=== ============= ========== ===== ========== ======== ===== ===========

Run 3 figures are the flow's, with global-route parasitics. Runs 4 and 5 are
sign-off figures.

6 Not checked here
================================================================================

* Flat timing of the tile inside the top, and the abstract's views against
  the layout. Sign-off judges neither.
* The DRC deck ran on 36 of the die's 66 windows. 10,423 markers in the 14
  rules that stock blocks break are not judged.
* The drop is static, fed at the tile's M6 pins, so the top's share comes on
  top. Power rests on zero-delay activity, without glitches.
* The 57 registers on the root gate's own branch and the ungated registers
  stay up to 10 ps after the mean at FF. The tree builder's balance is
  trimmed, not rebuilt.
