# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_tile after global route](runs/etc_tile/5_1_grt_placement.png)

## Targets and measured results

@@TARGETS@@

## Build and test

The one test command, which CI runs:

    make ci

It runs the model's tests, checks that the committed vectors equal a fresh
generation, runs the tile harness, runs `signoff` on the RTL (lock, design,
bench, mutants), takes the tile through global placement with its early
sign-off and floorplan check, and synthesizes the top for its early sign-off.
It ends with a line `ci: N passed, N failed`.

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

Results go to `build/`, which is never committed.

## Required tools

- `signoff`, the project's sign-off command (installed at `/opt/signoff`).
  Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- Python 3.11 (standard library only).

## Status

@@STATUS@@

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
