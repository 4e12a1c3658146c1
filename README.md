# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_top placed, top run 24 (variant eco_vt)](runs/etc_top/run24_etc_top_placement.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it.
Sign-off figures are `signoff`'s; the others are the project's own scripts'.
Tile run 6 and top run 24 are one build of `make signoff-record` from a clean
checkout (`runs/etc_top/run24.rst`, section 4): the tile and the top's flow
at commit 5c2618a, the ECO stage at 5fa946d's flow files, the Vt-swap stage,
sign-off and measurements at befe1b2. Tile run 6 equals tile run 5 in every
recorded figure.

| Target | Limit | etc_tile | etc_top | Run |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS, 0.925 ns | slack >= 0 | +14.3 ps | +5.3 ps | tile run 6, top run 24 (sign-off) |
| Hold, every corner | slack >= 0 | +7.0 ps | +14.6 ps (SS), +11.2 ps (TT), -4.7 ps (FF) at `u_bank2.u_ram/wd_in[22]`, an estimate on the typical-only bank view (`signoff/pending`) | tile run 6, top run 24 (sign-off) |
| Clocks: slew at TT, port skew | slew <= 60 ps; port registers within 46.25 ps of the mean | met (24.5 ps) | met: slew 58.1 ps; `clocks` passes | tile run 6, top run 24 (sign-off) |
| Flat timing across both levels | slack >= 0; interface skew within the tile's port budgets | - | setup +3.6 ps (SS); hold +14.6, +11.2, -4.7 ps (SS, TT, FF; the same bank pin); inputs' hold-side skew +15.1 to +113.3 ps at FF against +6.6 ps | top run 24, `make flat-timing` |
| Throughput | >= 0.5 pixel per cycle | - | 0.5077 (`FIGURE pixels_per_cycle`) | top run 24 (sign-off) |
| SLVT share of all placed cells | <= 32% | 14.16% | 12.54% of 209,259 cells, every tile copy counted | tile run 6, top run 24, `make slvt-share` |
| Static IR drop per rail | tile 1.0%, top 2.0%, 3% in all | 0.27% | 1.03% (7.23 mV), worst rail; 1.30% or less with the tile's 0.27% added | tile run 6, top run 24 (sign-off) |
| Idle standard-cell power | <= 15% of full rate | 4.21% (`u_tile0`) | 8.66% (3.66 of 42.23 mW, top cells and eight tiles) | tile run 6, top run 24, `make power-ratio` |
| Quarter-rate standard-cell power | <= 40% of full rate | 27.21% | 30.54% (12.90 of 42.23 mW) | tile run 6, top run 24, `make power-ratio` |
| Utilization | tile 62%, top 56% | 61.84% after the scan swap; 64.22% routed | 57.22% (sign-off, routed, with 5,150 hold cells) | tile run 6, top run 24 |
| Die area | tile <= 5,450 um2, top <= 95,300 um2 | 5,430.9 um2 | 93,582 um2 | tile run 6, top run 24 (sign-off `goals`) |
| Cells | tile 22,000 (ceiling 44,000), top 13,000 (ceiling 26,000), 189,000 in all | 22,189 synthesized, 22,815 placed | 17,070 synthesized, 26,739 placed (5,150 hold cells); 209,259 placed in all levels, 184,294 by `signoff`'s count | tile run 6, top run 24 (sign-off) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes; `--release` PASS | SIGNOFF OPEN: 29 checks pass, `slack` open (one hold endpoint at FF, `signoff/pending`); `--release` FAIL on the same item | tile run 6, top run 24 |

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
21 minutes on a fresh clone at commit 86139de, with sign-off runs beside it.

Every result rebuilds from a clean checkout with one command:

    make signoff

It takes the tile to GDS, writes its abstract one corner a session, signs
the tile off, takes the top to GDS, checks the bump field against the top's
floorplan, extracts the routed top with `signoff --only parasitics`, runs
the ECO stage on those parasitics (`make top-eco`, variant `eco`), extracts
that result, runs the Vt-swap stage on it (`make top-eco-vt`, variant
`eco_vt`), signs `eco_vt` off, and runs the project's own measurements
(`make flat-timing clock-report checks`, each run even when one before it
fails). Both sign-off runs compare their figures with `runs/signoff.csv`;
`make signoff-record` writes them instead. Tile run 6 and top run 24 are
one such build on an empty `build/`; the ECO and Vt-swap stages were
mended while it ran, and the clone took each fix before the step that
reads it (`runs/etc_top/run24.rst`, section 4). On 8 threads the build
takes about 4 hours: the tile 50 minutes with its sign-off, the top's flow
1 hour, the two stages 45 minutes, the top's sign-off 30 minutes and the
measurements 30 minutes.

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
| `make top-eco-vt` | Vt swaps alone on the routed ECO result with `signoff`'s parasitics of it, as variant `eco_vt` |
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

Figures come from tile run 6 and top run 24, one build of `make
signoff-record` from a clean checkout (commits named in the table above).
Run records are in `runs/`; run 24, the ECO and Vt-swap stages and the
build are in `runs/etc_top/run24.rst`. `etc_tile` is signed off.
`etc_top` is not: one hold miss at FF stands in `signoff/pending`, so its
sign-off is open, and release 1.0 is not signed off at the top.

RTL freeze: the RTL is frozen at commit 43c9113, the last commit that
changed `rtl/`. A later RTL change cites a report, a review finding or a
failing test. No RTL changed in this milestone.

Release 1.0 is commit befe1b2, whose files built tile run 6 and top run 24;
later commits add only records and documents. It is not signed off at
`etc_top`. `signoff run --release` gives SIGNOFF PASS at `etc_tile` and
SIGNOFF FAIL at `etc_top`, on the pending hold miss alone
(`runs/etc_top/run24.rst`, section 6; `runs/etc_top/run24_release.txt`).

Closed:
- Specification (with floorplan and clocking), interface, integration notes,
  design review table and verification plan in `doc/`.
- Bit-exact reference model with 33 tests, and generated vectors.
- RTL of both levels at full size: eight tiles at LANES = 2, four
  `fakeram_256x128` banks, a 384-bit feed, a 16-entry output queue.
- Testbench of twelve runs, all passing under `signoff`. Mutants pass the
  bars: 28 of 30 over all modules and 16 of 20 in control logic. Lines and
  branches are 100% covered. The feeder harness catches survivor 104.
- `etc_tile` routed to GDS and signed off: `SIGNOFF PASS` in both modes,
  and with `--release` (tile run 6).
- `make signoff` builds both levels from a clean checkout (tile run 6, top
  run 24) and records `runs/signoff.csv`.
- `etc_top` routed to GDS with the tile's layout merged, judged by `signoff`
  in both modes (top run 24, variant `eco_vt`): 29 checks pass, among them
  DRC, LVS, routing, equivalence, RTL match, structure, crossings,
  gate-level simulation, power, IR drop, `clocks` (clock-pin slew and port
  skew) and goals. Setup is met at every corner; hold is met at SS and TT.
- The ECO stage routes clean: DRT-1231 is handled by clearing the stuck
  pin's cells, the tree's non-default rule is taken off before its route,
  and port registers off their clock's mean move to a nearer leaf net. A
  Vt-swap stage takes the last setup misses without moving a cell.
- Clock-pin slew: the tree step's leaf move carries the tree builder's
  dummy loads, and no clock pin is over 60 ps at TT (worst 58.1 ps).
- Scan: 20 chains; the chain flush passes on run 24's final netlists.
- The project's own measurements, each seen to fail on a broken input: flat
  timing with derated interface skew, clock report, scan flush, four-state
  reset, SLVT share, power ratios, floorplan targets at both levels, bump
  field, worst-path excerpts.

Open:
- Hold at FF at `etc_top` (`signoff/pending`): -4.7 ps from
  `u_stager.g_pins[2].wdata[22]` to `u_bank2.u_ram/wd_in[22]`, on the
  typical-only bank view. `u_bank2` and `u_bank1` hang on
  `clkbuf_2_0_0_clk_core_regs` with no tap: 114 fF, 544 ps of slew and
  240 ps of wire at the bank pins at FF, and their clocks arrive 186 and
  194 ps after the register mean at SS (run 24's clock report). The Vt-swap
  stage checks hold at SS only, and its swaps took the last 4.7 ps at FF.
- Bank clocks: the tree step's bank node choice left `u_bank1` and
  `u_bank2` without a tap and late. Run 24 carries 5,150 hold cells
  against run 22's 1,957; how many sit on the banks' write inputs was not
  counted.
- Interface skew (design review C-1, C-2, C-9): with 5% on both clock
  branches below the trunk's split, the tiles' input pairs sit at +15.1 to
  +113.3 ps on the hold side at FF against +6.6 ps, and down to -154.1 ps
  on the setup side at SS against -81 ps. The tile's port budgets must
  change, and the tile be closed again. Four runs (19, 22, 23, 24) have
  not closed it. Flat timing fails on this and on the hold miss above; its
  setup and its hold at SS and TT are met.
- Five mutant survivors are caught only by the tile harness, which `signoff`
  does not run (`doc/verification.rst`, section 4.1).
- `make handoff` on run 24 writes every view, and its GDS check and the
  twelve timing-session checks pass; its LEF and Liberty check fails: the
  top's Liberty has `VDD` and `VSS` as ports (373), which its abstract LEF
  macro lacks (371). The supply pins came with the M9 straps as the top's
  pins (run 22); the cause in the LEF writing is not found.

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
