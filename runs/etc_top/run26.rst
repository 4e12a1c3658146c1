================================================================================
Top run 26: the build of record at 94f1521, with flat timing mended
================================================================================

Tile run 8 and top run 26 are one ``make signoff-record`` on an empty
``build/`` in a fresh clone at commit 94f1521. Their flow files are those of
tile run 7 and top run 25 (commit 103e76c, release 1.0); between the two
commits only the flat-timing script (``scripts/flat_timing.py``,
``scripts/flat_timing.tcl``, ``scripts/flat.mk``) changed.

1 The build
================================================================================

``make signoff-record`` ran from 21:42 to 01:09 UTC (3 h 27 min;
8 threads for the top, 6 jobs for the tile's sign-off beside it). No file
of the clone changed while it ran. Both sign-off runs read ``SIGNOFF PASS``
(``run26_signoff.txt``): ``etc_tile`` 27 checks, ``etc_top`` 29 checks. The
make ended with status 2 on flat timing alone, which fails on interface
skew alone; every other measurement passed: clock report, scan flush
through all 20 chains, four-state reset, SLVT share (12.68%) and power
ratios (idle 8.72%, quarter 30.58%). The floorplan check, run after the
make on variant ``base`` (``make flow-etc_top-check-6_final
FLOW_VARIANT=base``), passes 21 of 21 items, as on run 25
(``run25_floorplan_check.txt``).

The build repeats run 25 exactly. The final netlists of both levels and
the top's routed databases (``6_final.odb`` of variant ``eco_vt``) are the
same files as run 25's; the SPEF of both levels differs only in its
``*DATE`` line. ``signoff``'s figures at both levels equal run 25's, the
RTL simulation's run time aside, and ``runs/signoff.csv`` is unchanged.
``signoff run --release`` and ``make handoff`` were not run again: their
results on run 25's build (``run25_release.txt``, ``run25.rst`` sections 5
and 6) hold for these files.

2 Flat timing
================================================================================

Commit 94f1521 mends three faults of the flat-timing script that run 25's
record shows:

- The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on the
  CLK to GCLK arc. With ``scan_en`` held at 1 in ``shift``, ``sta`` passed
  no clock edge through any gate, and the shift sessions timed 555 of the
  29,925 registers. The script now reads Liberty copies with that condition
  removed from pin GCLK's timing groups, as ``signoff`` times the gates.
- The port budgets' reference left out the tiles' registers but counted the
  four banks' clock pins, which ``signoff``'s openroad session leaves out
  with every block. With the banks in, and with the gated registers
  untimed in shift, the register chosen differed from sign-off's in five
  of six corners and modes.
- Nothing failed a session on untimed registers. Each session now counts
  registers with no arrival of their active edge and fails on any;
  ``make flat-timing-selftest`` runs FF in shift on the kit's Liberty and
  sees 29,370 untimed registers fail.

=================================== ==================== ====================
Figure                              Run 25 (before)      Run 26 (94f1521)
=================================== ==================== ====================
Registers timed in shift            555 of 29,925 (FF)   29,925 of 29,925
Reference register equal to         1 of 6 sessions      6 of 6 sessions
sign-off's
Flat setup, SS / TT / FF, func      +4.6 / +135.1 /      +6.1 / +134.9 /
                                    +183.5 ps            +183.5 ps
Flat hold, SS / TT / FF, func       +17.7 / +3.4 /       +19.2 / +3.2 /
                                    +1.3 ps              +1.3 ps
Flat hold, SS / TT / FF, shift      +22.0 / +4.6 /       +19.2 / +3.2 /
                                    -0.03 ps             +1.3 ps
Sign-off setup / hold               +6.1 ps SS /         +6.1 ps SS /
                                    +1.3 ps FF           +1.3 ps FF
Interface skew                      fails                fails (unchanged)
=================================== ==================== ====================

Flat timing now reads sign-off's worst setup and hold at every corner in
both modes (``run26_flat_timing.txt``). It still fails on interface skew
against the bounds of specification section 11.5, with the same figures as
run 25: inputs' hold side +50.6 to +113.8 ps at FF against +6.6 ps and
+107.0 to +223.4 ps at SS against +43.4 ps, setup side down to -83.6 ps at
SS against -81 ps, outputs' setup side up to +203.8 ps against +118 ps.

3 Interface skew, the cause
================================================================================

The new figures of ``make flat-timing`` (specification section 11.5) give
the cause:

- The tiles' branch and the register tree part at the third stem buffer
  after the clock port. With 5% on both branches, an input pair's hold-side
  skew is its midway skew plus 98 to 104 ps at SS and 53 to 57 ps at FF,
  and its setup-side skew the midway skew less as much. The bounds leave
  no midway skew that meets both sides of any input pair at any corner.
- The top's share of the interface paths, as built, reaches 479.5 ps on
  the inputs and 594.4 ps on the outputs at SS against the tile's 300 ps
  budgets, and the inputs' earliest change comes down to -60.0 ps after the
  tile register's late clock, against 25 ps. Every such path keeps
  positive flat slack (worst interface setup +10.1 ps at SS, hold +22.0 ps
  at FF).

A budget that carries these shares (inputs ``-max 500`` ps, outputs
``-max 620`` ps) went to review (design review C-10 to C-14) and is not
adopted. Tile run 9 (trial, ``runs/etc_tile/run9.rst``) takes the tile
through the flow at those budgets with the input hold side at ``-min -70``
ps: it needs 1,311 more repair buffers a copy and ends at setup -50.7 ps
and hold -45.1 ps on the same feed paths.

4 Open
================================================================================

- Interface skew (``signoff/pending``), as in section 3.
- Clock-pin slew at TT is 59.4 ps against 60 ps at
  ``u_feeder.tile_feed_valid[3]``: 0.6 ps of room.
