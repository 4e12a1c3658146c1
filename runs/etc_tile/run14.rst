================================================================================
Tile run 14: the tile of release 1.1
================================================================================

Tile run 14 is the tile half of one ``make signoff-record`` on an empty
``build/`` in a fresh clone at commit a0b7293, with no file changed while it
ran (22:41 to 00:51 UTC; the top half is top run 32,
``runs/etc_top/run32.rst``). The flow ran at 6 threads and the tile's
sign-off at 6 jobs, beside the top's flow at 8 threads.

1 What changed from tile run 13
================================================================================

- No file that the tile's flow reads. The stager's repair (commit a0b7293)
  is RTL of the top alone.
- The tile's bench runs ``test=workload`` and ``test=corners``.
  ``signoff``'s ``design`` check allows twelve bench runs for a level; the
  top's list gained ``test=reset_race`` and passed ``test=corners`` to the
  tile's list. The tile's bench is the top's testbench with every RTL file,
  so the run still checks the whole block.

2 Results
================================================================================

``SIGNOFF PASS``, 26 checks (``run14_signoff.txt``); ``record`` was
written, not compared (``--record``). The layout's figures equal tile run
13's:

=========================================== ====================
Figure                                      Tile run 14
=========================================== ====================
Setup WNS, SS                               +54.4 ps
Hold WNS                                    +5.3 ps (FF)
Mean insertion, SS / TT / FF                231.8 / 167.4 /
                                            130.8 ps
Skew over all registers, SS                 75.7 ps
Port skew (sign-off ``clocks``), SS         24.9 ps (bound
                                            46.25 ps)
Clock-pin slew at TT (sign-off ``clocks``)  34.4 ps (bound 60 ps)
Synthesized cells; placed cells             22,221; 22,568
Utilization (sign-off)                      63.52%
IR drop, worst rail                         0.29% (2.0 mV)
Power, workload, typical                    4.53 mW
Mutants caught                              90.0% (control 80.0%)
Bench                                       5 of 5 items
=========================================== ====================

The clock reports at SS, TT and FF are ``run14_clock_report_slow.txt``,
``_typ`` and ``_fast`` (``make clock-report``).
