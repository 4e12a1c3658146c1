# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_top after global route, top run 16](runs/etc_top/run16_etc_top_5_1_grt.png)

## Targets and measured results

The targets are the specification's. Each figure names the run that made it.
Figures of the top rest on the flow's estimated parasitics and on the tile's
abstract, and are estimates until the top is routed and signed off.

| Target | Limit | etc_tile | etc_top | Run |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS, 0.925 ns | slack >= 0 | +14.3 ps (sign-off) | +21.0 ps at placement, -29.7 ps after global route | tile run 5, top run 16 |
| Hold at FF | slack >= 0 | +7.1 ps (sign-off) | -40.4 ps on 392 endpoints after global route | tile run 5, top run 16 |
| Throughput | >= 0.5 pixel per cycle | - | 0.5077 (`FIGURE pixels_per_cycle`) | bench, commit 43c9113 |
| SLVT share of all placed cells | <= 32% | 14.16% | 12.64% with eight tiles (top at global route) | tile run 5, top run 15 |
| Static IR drop per rail | tile 1.0%, top 2.0%, 3% in all | 0.244% VSS, 0.205% VDD | not run | tile run 5 |
| Idle standard-cell power | <= 15% of full rate | 4.21% (0.208 of 4.941 mW, `u_tile0`) | not run | tile run 5, `make power-ratio-tile` |
| Quarter-rate standard-cell power | <= 40% of full rate | 27.21% (1.344 of 4.941 mW) | not run | tile run 5, `make power-ratio-tile` |
| Utilization at the start | tile 62%, top 56% | 61.84% after the scan swap | 56.44% at placement | tile run 5, top run 16 |
| Cells | tile 22,000 (ceiling 44,000), top 13,000 (ceiling 26,000) | 22,189 synthesized, 22,815 placed | 17,082 synthesized | tile run 5, top run 16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | not run | tile run 5 |

## Build and test

The one test command, which CI runs:

    make ci

It runs the model's tests, checks that the committed vectors equal a fresh
generation, runs the tile harness, runs `signoff` on the RTL (lock, design,
bench, mutants), takes the tile through global placement with its early
sign-off, floorplan check and the check's self-test, writes the placed tile's
abstract, and synthesizes the top for its early sign-off. It ends with a line
`ci: N passed, N failed`, and takes about 20 minutes on 8 cores.

Other targets:

| Target | What it does |
| --- | --- |
| `make model-test` | 33 unit tests of the reference model |
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-test` | the tile's own harness at LANES = 2 and 4 |
| `make bench` | `signoff` design and bench checks of `etc_top` |
| `make mutants` | the same with mutants |
| `make flow-etc_tile-<stage>` | an ORFS stage of the tile (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make flow-etc_top-<stage>` | an ORFS stage of the top |
| `make flow-etc_tile-abstract` | the tile's LEF and per-corner Liberty, one corner a session |
| `make top-grt` | the top from synthesis to global route |
| `make checks` | the project's own checks on the final netlists |
| `make checks-selftest` | each own check run on a broken input, which must fail |
| `signoff run signoff/etc_tile.toml` | the tile's full sign-off, on its routed database |

Results go to `build/`, which is never committed.

## Required tools

- `signoff`, the project's sign-off command (installed at `/opt/signoff`).
  Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- Python 3.11 (standard library only).

## Status

Figures come from commit 43c9113 and the runs named in each line; run
records are in `runs/`. The RTL is not frozen yet.

Closed:
- Specification, interface, design review table and verification plan in
  `doc/`.
- Bit-exact reference model with 33 tests (decoder agreement, exhaustive
  search on 320 blocks, quantization over every sum), and generated vectors.
- RTL of both levels at full size: eight tiles at LANES = 2, four
  `fakeram_256x128` banks, a 384-bit feed, a 16-entry output queue. LANES = 2
  gives 22,189 cells a tile and LANES = 4 gives 32,671, so LANES is 2.
- Testbench of twelve runs, all passing under `signoff` (design 14 of 14,
  bench 16 of 16). Mutants pass the bars: 28 of 30 over all modules and 15 of
  20 in control logic (CI run at commit d7c0966). Lines and branches are
  100% covered.
- `etc_tile` routed to GDS and signed off: `SIGNOFF PASS` with 27 checks, both
  modes, recorded in `runs/signoff.csv` (tile run 5).
- `etc_top` synthesized, placed and globally routed on the routed tile's
  abstract: setup +21.0 ps at placement, no global-route overflow (top run
  16).
- The project's own checks, each seen to fail on a broken input
  (`make checks-selftest`, `make check-selftest`): scan chain flush, four-state
  reset check, SLVT share, power ratios, floorplan and scan targets.

Open:
- Top clock: 3,313 hold buffers after the tree (the design review's DR-12).
  The tile clock pins are not yet driven early by the tile's 409 ps insertion
  delay, and the trunk with a tap per column is not built.
- Top after global route: setup -29.7 ps (`u_tile4/feed_ready` to
  `u_feeder.read_ready`), hold -40.4 ps on 392 endpoints, mostly top scan hops.
- Top detailed route, GDS, sign-off in both modes, flat timing across the
  hierarchy, top power ratios and IR drop: not run.
- The flat-timing script and `make signoff` are not written.
- Seven mutants survive (five on clock-gate enables, one on the
  `BLOCKS_OUT` snapshot strobe, one on a lane valid bit in reset). No test
  catches them yet.
- `signoff/etc_top.toml` lists bump points for the die of top run 15; they
  are not yet regenerated for the die of run 16 (447.2 x 209.3 um) and have no
  generator script.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM and clock-gate models |
| `model/` | the bit-exact reference model, decoder, tests and vector generator |
| `tests/cases/` | generated vectors; `tests/tile/` the tile harness |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | run records, report excerpts and layout pictures |
