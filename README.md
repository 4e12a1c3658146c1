# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_top routed, top run 19](runs/etc_top/run19_etc_top_routing.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it.
Sign-off figures are `signoff`'s; the others are the project's own scripts'.

| Target | Limit | etc_tile | etc_top | Run |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS, 0.925 ns | slack >= 0 | +14.3 ps | -32.8 ps, 1 endpoint | tile run 5, top run 19 (sign-off) |
| Hold, every corner | slack >= 0 | +7.1 ps | -52.2 ps at SS, -19.7 ps at FF; 130 endpoints at `u_tile1`'s feed pins | tile run 5, top run 19 (sign-off) |
| Flat timing across both levels | slack >= 0, interface skew within 10 ps at FF | - | setup -47.7 ps (SS), hold -84.1 ps (SS) and -35.6 ps (FF); skew -49.5 to +72.5 ps | top run 19, `make flat-timing` |
| Throughput | >= 0.5 pixel per cycle | - | 0.5077 (`FIGURE pixels_per_cycle`) | top run 19 (sign-off) |
| SLVT share of all placed cells | <= 32% | 14.16% | 12.68% of 206,619 cells, every tile copy counted | tile run 5, top run 19, `make slvt-share` |
| Static IR drop per rail | tile 1.0%, top 2.0%, 3% in all | 0.27% VSS, 0.23% VDD | 0.92% VSS, 0.82% VDD; 1.19% in all | tile run 5, top run 19 (sign-off) |
| Idle standard-cell power | <= 15% of full rate | 4.21% (`u_tile0`) | 8.60% (3.63 of 42.18 mW, top cells and eight tiles) | tile run 5, top run 19, `make power-ratio` |
| Quarter-rate standard-cell power | <= 40% of full rate | 27.21% | 30.49% (12.86 of 42.18 mW) | tile run 5, top run 19, `make power-ratio` |
| Utilization | tile 62%, top 56% | 61.84% after the scan swap | 56.98% (sign-off, routed) | tile run 5, top run 19 |
| Cells | tile 22,000 (ceiling 44,000), top 13,000 (ceiling 26,000), 189,000 in all | 22,189 synthesized, 22,815 placed | 17,070 synthesized, 24,099 placed (2,460 hold buffers by count of the routed database); 184,294 in all levels | tile run 5, top run 19 (sign-off) |
| Clock-pin slew at TT | <= 60 ps | met | 93.0 ps, 44 pins over | top run 19 (sign-off) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, both modes | SIGNOFF FAIL: 27 checks pass, `slack` and `clocks` fail (listed in `signoff/pending`) | tile run 5, top run 19 |

## Build and test

The one test command, which CI runs:

    make ci

It runs the model's tests, checks that the committed vectors equal a fresh
generation, runs the tile harness and the feeder harness with their
deliberate faults and mutations, runs `signoff` on the RTL (lock, design,
bench, mutants, coverage) in one run, takes the tile through global
placement with its early sign-off, floorplan check and the check's
self-test, writes the placed tile's abstract, and synthesizes the top for
its early sign-off. It ends with a line `ci: N passed, N failed`.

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

Figures come from commit c778d1f, whose flow made top run 19, and from the
runs named in each line. Run records are in `runs/`; top runs 17 to 20 are in
`runs/etc_top/run19.rst`.

RTL freeze: the RTL is frozen at commit 43c9113, the last commit that
changed `rtl/`. A later RTL change cites a report, a review finding or a
failing test.

Closed:
- Specification, interface, design review table and verification plan in
  `doc/`.
- Bit-exact reference model with 33 tests, and generated vectors.
- RTL of both levels at full size: eight tiles at LANES = 2, four
  `fakeram_256x128` banks, a 384-bit feed, a 16-entry output queue.
- Testbench of twelve runs, all passing under `signoff`. Mutants pass the
  bars: 28 of 30 over all modules and 16 of 20 in control logic. Lines and
  branches are 100% covered.
- `etc_tile` routed to GDS and signed off: `SIGNOFF PASS` with 27 checks in
  both modes (tile run 5), again under this commit's configuration with the
  top's via field as its supply. Recorded in `runs/signoff.csv`.
- `etc_top` routed to GDS with the tile's layout merged, and judged by
  `signoff` in both modes (top run 19): DRC, LVS, routing, equivalence, RTL
  match, structure, crossings, gate-level simulation, power, IR drop,
  electrical, port skew and the rest pass. Recorded in `runs/signoff.csv`.
- Scan: 20 chains (two a tile, three on the top's `clk_core` flops, one on
  `pclk`), swapped and stitched by the project's odb scripts; the chain flush
  passes on both levels' final netlists.
- Top clock: a trunk from the register tree's stem along the spine, a tuned
  tap chain at each tile pin, the banks on the register tree.
- The project's own measurements, each seen to fail on a broken input: flat
  timing, clock report, scan flush, four-state reset, SLVT share, power
  ratios, floorplan targets at both levels, bump field.

Open:
- Top timing (`signoff/pending`): setup -32.8 ps on one path from
  `u_tile1/res_valid`, and hold misses at `u_tile1`'s feed pins at every
  corner (-52.2 ps at SS). `u_tile1`'s clock pin leads the top's mean register
  arrival by 173 ps at FF against the tile's 211 ps insertion.
- Clock-pin slew at TT: 93.0 ps on the stager's input flops, against 60 ps
  (`signoff/pending`).
- Flat timing fails: interface skew from -49.5 to +72.5 ps at FF against 10 ps
  either way (DR-12), hold -84.1 ps at SS. The tile views hide up to about
  30 ps of the interface's hold against the flat figures.
- The ECO stage (`make top-eco`) repairs run 19's sign-off slack on the
  tile views (setup +10.4 ps, hold -3.4 ps before routing), but its
  detailed route stops with DRT-1231 at `u_outq.g_entry[1].word[79]/SE`
  beside a new delay cell; no ECO result is signed off
  (`runs/etc_top/run19.rst`, sections 6 and 8).
- One mutant survivor (104) has no test; five more are caught only by the
  tile harness, which `signoff` does not run (`doc/verification.rst`,
  section 4.1).
- `u_bank1.u_ram` is clocked 46 ps after the mean register arrival at FF, its
  tree node having no tap buffer to remove.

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
