# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_top placed, top run 22](runs/etc_top/run22_etc_top_placement.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it.
Sign-off figures are `signoff`'s; the others are the project's own scripts'.
Top run 22's flow is at commit 9d92f07 (its SDC then also held a setup
uncertainty at the tile pins, dropped in that commit); its sign-off and
measurements read commit 61e1bf4's configuration.

| Target | Limit | etc_tile | etc_top | Run |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS, 0.925 ns | slack >= 0 | +14.3 ps | -22.5 ps, 1 endpoint (`u_tile5/res_valid` to an output-queue gate enable) | tile run 5, top run 22 (sign-off) |
| Hold, every corner | slack >= 0 | +7.1 ps | -18.9 ps (SS), -21.6 ps (TT), -19.9 ps (FF) at `u_tile1`'s feed pins, with the tile pins' hold uncertainty | tile run 5, top run 22 (sign-off) |
| Flat timing across both levels | slack >= 0; interface skew within the tile's port budgets | - | setup -38.4 ps (SS); hold -17.9, -19.8, -18.8 ps (SS, TT, FF); inputs' hold-side skew +52.6 to +140.4 ps at FF against +6.6 ps | top run 22 before the ECO, `make flat-timing` |
| Throughput | >= 0.5 pixel per cycle | - | 0.5077 (`FIGURE pixels_per_cycle`) | top run 22 (sign-off) |
| SLVT share of all placed cells | <= 32% | 14.16% | 12.72% of 206,126 cells, every tile copy counted | tile run 5, top run 22, `make slvt-share` |
| Static IR drop per rail | tile 1.0%, top 2.0%, 3% in all | 0.27% VSS, 0.23% VDD | 1.01% (7.04 mV), worst rail; 1.28% or less with the tile's 0.27% added | tile run 5, top run 22 (sign-off) |
| Idle standard-cell power | <= 15% of full rate | 4.21% (`u_tile0`) | 8.84% (3.74 of 42.29 mW, top cells and eight tiles) | tile run 5, top run 22, `make power-ratio` |
| Quarter-rate standard-cell power | <= 40% of full rate | 27.21% | 30.67% (12.97 of 42.29 mW) | tile run 5, top run 22, `make power-ratio` |
| Utilization | tile 62%, top 56% | 61.84% after the scan swap | 56.94% (sign-off, routed) | tile run 5, top run 22 |
| Die area | tile <= 5,450 um2, top <= 95,300 um2 | 5,430.9 um2 | 93,582 um2 | tile run 5, top run 22 (sign-off `goals`) |
| Cells | tile 22,000 (ceiling 44,000), top 13,000 (ceiling 26,000), 189,000 in all | 22,189 synthesized, 22,815 placed | 17,070 synthesized, 23,606 placed (1,957 hold buffers by count of the routed database); 184,294 in all levels | tile run 5, top run 22 (sign-off) |
| Clock-pin slew at TT | <= 60 ps | met | 98.9 ps, 33 pins of the stager | top run 22 (sign-off) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, both modes | SIGNOFF FAIL: 27 checks pass; `slack` and `clocks` open (`signoff/pending`); `record` fails against run 19's row | tile run 5, top run 22 |

## Build and test

The one test command, which CI runs:

    make ci

It runs the model's tests, checks that the committed vectors equal a fresh
generation, runs the tile harness and the feeder harness with their
deliberate faults and mutations, runs `signoff` on the RTL (lock, design,
bench, mutants, coverage) in one run, takes the tile through global
placement with its early sign-off, floorplan check and the check's
self-test, writes the placed tile's abstract, and synthesizes the top for
its early sign-off. It ends with a line `ci: N passed, N failed`, and took
22 minutes on a fresh clone at commit d9976e9, with place-and-route runs
beside it.

Every result rebuilds from a clean checkout with one command:

    make signoff

It takes the tile to GDS, writes its abstract one corner a session, signs
the tile off, takes the top to GDS, checks the bump field against the top's
floorplan, extracts the routed top with `signoff --only parasitics`, runs
the ECO stage on those parasitics (`make top-eco`, variant `eco`), signs
the ECO result off, and runs the project's own measurements
(`make flat-timing clock-report checks`). Both sign-off runs compare their
figures with `runs/signoff.csv`; `make signoff-record` writes them instead.
`make signoff` has not yet run end to end from a clean checkout.

Other targets:

| Target | What it does |
| --- | --- |
| `make model-test` | 33 unit tests of the reference model |
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-test` | the tile's own harness at LANES = 2 and 4, with its faults |
| `make feeder-test` | the feeder's harness, with survivor 104's mutation, which it must fail |
| `make worst-paths` | worst paths by slack from a sign-off run's reports |
| `make handoff`, `make handoff-selftest` | the hand-off views in `build/handoff/`, read back; each check on a damaged view |
| `make bench`, `make mutants` | `signoff` design and bench checks of `etc_top`, with mutants |
| `make flow-<level>-<stage>` | an ORFS stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) of `etc_tile` or `etc_top` |
| `make flow-etc_tile-abstract` | the tile's LEF and per-corner Liberty, one corner a session |
| `make top-eco` | timing repair of the routed top with `signoff`'s parasitics, routed again, as variant `eco` |
| `make flat-timing`, `make clock-report` | flat timing of both levels, and insertion delay and skew per level |
| `make checks` | scan chain flush, four-state reset, SLVT share and power ratios on the final netlists |
| `make bumps`, `make bumps-check` | the bump field's feed points for static drop, and their check |
| `make flow-<level>-check-<stem>` | floorplan, pin, supply and scan targets of a database |
| `make checks-selftest`, `make check-selftest`, `make check-selftest-top`, `make flat-timing-selftest`, `make bumps-selftest` | each own check run on a broken input, which must fail |

Results go to `build/`, which is never committed.

## Required tools

- `signoff`, the project's sign-off command (installed at `/opt/signoff`).
  Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  and OpenSTA (`sta`).
- Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- Python 3.11 (standard library only).

## Status

Figures come from tile run 5 and top run 22 (flow at commit 9d92f07), and
from the runs named in each line. Run records are in `runs/`; top runs 21 to
23 and the ECO stage are in `runs/etc_top/run22.rst`. The design is not
signed off: `etc_top` has open items, listed below and in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 43c9113, the last commit that
changed `rtl/`. A later RTL change cites a report, a review finding or a
failing test.

Closed:
- Specification (with floorplan and clocking), interface, integration notes,
  design review table and verification plan in `doc/`.
- Bit-exact reference model with 33 tests, and generated vectors.
- RTL of both levels at full size: eight tiles at LANES = 2, four
  `fakeram_256x128` banks, a 384-bit feed, a 16-entry output queue.
- Testbench of twelve runs, all passing under `signoff`. Mutants pass the
  bars: 28 of 30 over all modules and 16 of 20 in control logic. Lines and
  branches are 100% covered. The feeder harness catches survivor 104.
- `etc_tile` routed to GDS and signed off: `SIGNOFF PASS` with 27 checks in
  both modes (tile run 5). Recorded in `runs/signoff.csv`.
- `etc_top` routed to GDS with the tile's layout merged and `VDD`/`VSS`
  ports on its M9 straps, and judged by `signoff` in both modes (top run
  22): DRC, LVS, routing, equivalence, RTL match, structure, crossings,
  gate-level simulation, power, IR drop, electrical, port skew, goals and
  the rest pass.
- The tile views' missing derate at the tile pins is budgeted as hold
  uncertainty in the top's SDC, so that sign-off and flat timing read the
  same hold there (-18.9 against -17.9 ps at SS, run 22).
- Scan: 20 chains, swapped and stitched by the project's odb scripts; the
  chain flush passes on run 22's final netlist (29,913 flops).
- `make handoff` writes and reads back the hand-off views (run on top run 19's
  database; each check fails on a damaged view).
- The project's own measurements, each seen to fail on a broken input: flat
  timing with derated interface skew, clock report, scan flush, four-state
  reset, SLVT share, power ratios, floorplan targets at both levels, bump
  field, worst-path excerpts.

Open:
- Top timing (`signoff/pending`, run 22): setup -22.5 ps from
  `u_tile5/res_valid` to an output-queue gate enable; hold -18.9 to
  -21.6 ps at `u_tile1`'s feed pins. The ECO stage mends both on signoff's
  parasitics before routing (+12.0 and +2.1 ps), but its routes have not
  finished clean: DRT-1231 on output-queue scan pins, then 343 violations in
  the full route of run 22's ECO. No ECO result is signed off.
- Clock-pin slew at TT: 98.9 ps on 33 stager clock pins, against 60 ps. The
  stager's leaf nets held a dummy load and escaped the leaf-driver move; the
  fix is in `flow/common/clock_leaf.tcl` and has not run in a flow.
- Interface skew (design review C-1, C-2, C-9): with 5% on both clock
  branches below the trunk's split, each input pair spreads by about 95 ps
  at FF, and no tap setting meets the tile's input hold budget (+6.6 ps at
  FF) and its setup budget (-81 ps) together. The tile's port budgets must
  change and the tile be closed again.
- Flat timing fails: setup -38.4 ps at SS, hold about -18 to -20 ps at
  every corner (run 22 before the ECO).
- `make signoff` has not run end to end from a clean checkout, and no
  release is made.
- Five mutant survivors are caught only by the tile harness, which `signoff`
  does not run (`doc/verification.rst`, section 4.1).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM and clock-gate models |
| `model/` | the bit-exact reference model, decoder, tests and vector generator |
| `tests/` | generated vectors, the tile and feeder harnesses, and inputs of the own checks' self-tests |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | the project's own checks and measurements, and the CI script |
| `signoff/` | sign-off configurations, locked limits, generated bump fields and pending items |
| `doc/` | specification (with floorplan and clocking), interface, integration notes, design review, verification plan |
| `runs/` | run records, report excerpts and layout pictures |
