# Sarcolite-ETC

Sarcolite-ETC is the ETC1 render-to-texture encoder of the GPU. It takes
resolved 32x32 render bins on a 128-bit AXI4-Stream and returns 64-bit ETC1
blocks with 24-bit block addresses. It is hardened on ASAP7 at 1.081 GHz
(`clk_core`, 0.925 ns) as `etc_top`: a spine with the stager, four
`fakeram_256x128` banks, the feeder, the output queue and the APB3 port, and
eight copies of the hardened partition `etc_tile` in two rows.

![etc_top clock nets, top run 32 (release 1.1, variant eco_vt): clk_core enters at the north edge's centre and a centre-fed trunk runs along the spine](runs/etc_top/run32_etc_top_clock.png)

![etc_top placed, top run 32 (release 1.1, variant eco_vt)](runs/etc_top/run32_etc_top_placement.png)

## Release 1.1

Release 1.1 is the current release. It is not signed off: both levels
read `SIGNOFF PASS`, and flat timing fails on the misses listed in
`signoff/pending`. Its figures come from tile run 14 and top run 32: one
`make signoff-record` on an empty `build/` in a fresh clone at commit
a0b7293, with no file changed while it ran
(`runs/etc_tile/run14.rst`, `runs/etc_top/run32.rst`). The commits after
a0b7293 change documents, run records, `runs/signoff.csv`, `signoff/pending`,
the four-state reset check (`scripts/reset_x.py`, which now reads the
final netlists) and the APB bus harness (`tests/apb/`); no file that the
flow or `signoff` reads for the layout.
The tag `v1.1` names the release commit.

Release 1.1 carries:
- The repair of the stager's PITCH sampling. A bin takes `PITCH` in the
  cycle of the `ENABLE` decision that lets its beat 0 in (`pitch_q`, clock
  gate `u_pitch_cg` in `rtl/etc_stager.sv`). Release 1.0 took `PITCH` two
  cycles later, so a control transfer between the two samples (the
  reset-value transfer after `presetn` alone, or any transfer that turns
  `ENABLE` off and changes `PITCH`) gave a bin the old `ENABLE` and the
  new `PITCH`, and all 64 blocks of such a bin left with wrong addresses.
  The bench's run `test=reset_race` fails on release 1.0's RTL and passes
  on release 1.1's.
- The short clock trees of design review CK-1 to CK-4: one gating level
  and a hand-built tree in the tile; `clk_core` at the north edge's centre
  with a centre-fed trunk and no delay line at the top.
- A slew and capacitance repair on the extracted nets in the ECO stage.
- The four-state reset check on the final netlists of both levels.

| Target | Limit | etc_tile | etc_top | Run |
| --- | --- | --- | --- | --- |
| `clk_core` setup at SS, 0.925 ns | slack >= 0 | +54.4 ps | +6.2 ps | tile run 14, top run 32 (sign-off) |
| Hold, every corner | slack >= 0 | +13.2 ps (SS), +11.8 ps (TT), +5.3 ps (FF) | +4.5 ps (SS), +8.9 ps (TT), +7.9 ps (FF) | tile run 14, top run 32 (sign-off) |
| Clocks: slew at TT, port skew | slew <= 60 ps; port registers within 46.25 ps of the mean | 34.4 ps; 24.9 ps at SS | 37.1 ps; 27.8 ps at SS | tile run 14, top run 32 (sign-off) |
| Flat timing across both levels | slack >= 0; interface skew within the bounds of specification section 11.5 | - | setup +23.7 / +128.3 / +175.6 ps and hold +4.5 / +8.9 / +5.3 ps at SS / TT / FF in `func` and `shift`: met. Interface skew fails: inputs' hold side up to +127.3 ps at SS against +48.4 ps; views more optimistic than flat timing at `scan_out[0]` setup in `shift`, up to 11.3 ps at FF (`signoff/pending`) | top run 32, `make flat-timing` (`runs/etc_top/run32_flat_timing.txt`) |
| Throughput | >= 0.5 pixel per cycle | - | 0.5077 | top run 32 (sign-off) |
| SLVT share of all placed cells | <= 32% | 16.42% | 14.68% of 203,692 cells, every tile copy counted | tile run 14, top run 32, `make slvt-share` |
| Static IR drop per rail | tile 1.0%, top 2.0%, 3% in all | 0.29% (2.0 mV) | 1.09% (7.66 mV), worst rail; 1.38% with the tile's added | tile run 14, top run 32 (sign-off) |
| Idle standard-cell power | <= 15% of full rate | 4.94% (`u_tile0`) | 11.80% (4.69 of 39.74 mW, top cells and eight tiles) | top run 32, `make power-ratio` |
| Quarter-rate standard-cell power | <= 40% of full rate | 27.66% | 32.70% (13.00 of 39.74 mW) | top run 32, `make power-ratio` |
| Utilization | tile 62%, top 56% | 63.52% routed | 56.96% routed, with 2,160 hold cells | tile run 14, top run 32 (sign-off) |
| Die area | tile <= 5,450 um2, top <= 95,300 um2 | 5,430.9 um2 | 93,582 um2 | tile run 14, top run 32 (sign-off `goals`) |
| Cells | tile 22,000 (ceiling 44,000), top 13,000 (ceiling 26,000), 189,000 in all | 22,221 synthesized, 22,568 placed | 16,872 synthesized, 23,148 placed; 203,692 placed in all levels, 184,245 by `signoff`'s count | tile run 14, top run 32 (sign-off) |
| Scan, reset | 20 chains flushed; no control output unknown after reset | 2 chains, 2,973 flops; reset pass | 20 chains, 29,937 flops; reset pass (netlists of both levels) | top run 32, `make checks`; `make reset-x` at fcc0ef8 on the same build |
| Floorplan targets | the specification's, section 10 | pass (CI, placed tile) | 21 of 21 | top run 32, `make flow-etc_top-check-3_place` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, both modes; `--release` PASS, 28 checks | SIGNOFF PASS, both modes; `--release` PASS, 30 checks | tile run 14, top run 32 |

### Changes from release 1.0

| Figure | Release 1.0 (tile run 8, top run 26) | Release 1.1 (tile run 14, top run 32) |
| --- | --- | --- |
| Bins with ENABLE and PITCH from different transfers | possible around a control transfer (`test=reset_race` fails at block 456) | none (`test=reset_race` passes: 9 bins started with the old values, 15 held) |
| Tile gating levels; mean insertion, SS / TT / FF | 2; 409.5 / - / 211.1 ps | 1; 231.8 / 167.4 / 130.8 ps |
| Top `clk_core` entry | west edge, spine's axis | north edge, x = 223.452 um |
| Top register insertion, mean, SS / TT / FF | 746.9 / - / 413.1 ps, with a 7-cell delay line | 462.7 / 337.1 / 265.1 ps, no delay line |
| Top clock-pin slew at TT; port skew at SS | 59.4 ps; 41.9 ps | 37.1 ps; 27.8 ps |
| Top hold cells (`hold*`) | 2,563 | 2,160 |
| Top setup at SS; worst hold (sign-off) | +6.1 ps; +1.3 ps (FF) | +6.2 ps; +4.5 ps (SS) |
| Interface skew, inputs' hold side, SS / TT / FF | +148.2 / +101.1 / +74.0 ps | +127.3 / +88.0 / +69.2 ps (bounds +48.4 / +25.1 / +11.6 ps) |
| Inputs' setup side; outputs' setup side at SS | -42.9 ps; +138.9 ps | -82.4 ps at FF (bound -81 ps); +157.2 ps (bound +118 ps) |
| SLVT share | 12.68% | 14.68% |
| IR drop, top, worst rail | 1.02% | 1.09% |
| Idle / quarter-rate standard-cell power | 8.72% / 30.58% of 42.23 mW | 11.80% / 32.70% of 39.74 mW |
| Top cells, synthesized / placed | 17,070 / 24,164 | 16,872 / 23,148 |

## Build and test

The one test command, which CI runs:

    make ci

It runs the model's tests, checks that the committed vectors equal a fresh
generation, runs the tile, feeder and APB bus harnesses with their
deliberate faults and mutations, runs `signoff` on the RTL (lock, design,
bench, mutants, coverage) in one run, takes the tile through global
placement with its early sign-off, floorplan check and the check's
self-test, writes the placed tile's abstract, and synthesizes the top for
its early sign-off. It ends with a line `ci: N passed, N failed`, and took
21 minutes on a fresh clone at commit 8c18d66 (13 of 13 steps, the tile
harness with its 28 runs, the APB bus harness in 33 s); later commits
change only the README and documents.

Every result rebuilds from a clean checkout with one command:

    make signoff

It takes the tile to GDS and writes its abstract one corner a session. It
then runs `signoff` on the tile beside the top's flow, as two jobs: the
top goes to GDS, the bump field is checked against the top's floorplan, the routed
top is extracted with `signoff --only parasitics`, the ECO stage runs on
those parasitics (`make top-eco`, variant `eco`), that result is
extracted, the Vt-swap stage runs on it (`make top-eco-vt`, variant
`eco_vt`), and `signoff` runs on `eco_vt`. The project's own measurements run
last (`make flat-timing clock-report checks`, each run even when one
before it fails), once both sign-off runs have passed; after a failed
sign-off they are run by hand (top run 28). Both sign-off runs compare their figures with
`runs/signoff.csv`; `make signoff-record` writes them instead. Tile run 14
and top run 32 are one such build on an empty `build/`, at commit a0b7293,
with no file changed while it ran. It took 2 h 10 min with 6 threads for
the tile's flow, 8 threads for the top and 6 jobs for the tile's sign-off,
and ended with status 2 on flat timing alone, which fails on interface
skew and on the views' optimism at `scan_out[0]` in `shift` (both listed
in `signoff/pending`): both sign-off runs read `SIGNOFF PASS`, and every
other measurement passed.

Other targets:

| Target | What it does |
| --- | --- |
| `make model-test` | 33 unit tests of the reference model |
| `make vectors` | writes `tests/cases/` from `model/gen_vectors.py` |
| `make tile-test` | the tile's own harness at LANES = 2 and 4, with its faults |
| `make feeder-test` | the feeder's harness, with survivor 104's mutation, which it must fail |
| `make apb-test` | `etc_top` on an APB bus shared with another slave: writes with `apb_psel` low change no register; with the harness's faults and two changes of `rtl/etc_apb.sv`, which it must fail |
| `make worst-paths` | worst paths by slack from a sign-off run's reports |
| `make handoff`, `make handoff-selftest` | the hand-off views in `build/handoff/`, read back; each check on a damaged view |
| `make bench`, `make mutants` | `signoff` design and bench checks of `etc_top`, with mutants |
| `make flow-<level>-<stage>` | an ORFS stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) of `etc_tile` or `etc_top` |
| `make flow-etc_tile-abstract` | the tile's LEF and per-corner Liberty, one corner a session |
| `make top-eco` | timing repair of the routed top with `signoff`'s parasitics, routed again, as variant `eco` |
| `make top-eco-vt` | Vt swaps alone on the routed ECO result with `signoff`'s parasitics of it, as variant `eco_vt` |
| `make flat-timing`, `make clock-report` | flat timing of both levels, and insertion delay and skew per level |
| `make flat-timing-grt` | flat timing of a global-routed top with estimated parasitics, for judging a flow change before detailed routing |
| `make checks` | scan chain flush, four-state reset (`make reset-x`), SLVT share and power ratios on the final netlists |
| `make reset-x-rtl` | the four-state reset benches on both levels' RTL |
| `make bumps`, `make bumps-check` | the bump field's feed points for static drop, and their check |
| `make flow-<level>-check-<stem>` | floorplan, pin, supply and scan targets of a database |
| `make checks-selftest`, `make check-selftest`, `make check-selftest-top`, `make flat-timing-selftest`, `make bumps-selftest` | each own check run on a broken input, which must fail |

Results go to `build/`, which is never committed.

## Required tools

- `signoff`, the project's sign-off command (installed at `/opt/signoff`).
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  and OpenSTA (`sta`).
- Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.
- Python 3.11 (standard library only).

## Status

Release 1.1 is not signed off. Both levels, `etc_tile` and `etc_top`, read
`SIGNOFF PASS` in modes `func` and `shift`, at the build of tile
run 14 and top run 32 (commit a0b7293). Flat timing, one of the project's
own measurements, fails on the interface skew and on the views' optimism at
`scan_out[0]` in `shift`, both listed in `signoff/pending`, so `make
signoff` ends with status 2. The design is signed off when one `make
signoff` gives `SIGNOFF PASS` at every level and the project's own
measurements pass. `signoff run --release` on that build, with the lock
compared, gives `SIGNOFF PASS` at `etc_tile` (28 checks) and `etc_top` (30
checks), `lock` and `record` included (`runs/etc_top/run32_release.txt`;
repeated at commit e370afa with no commit during the runs,
`runs/etc_top/run32_release_final.txt`).
`make handoff` on the same build writes every view and passes every
read-back, and `make handoff-selftest` sees each check fail on its damaged
view (`runs/etc_top/run32.rst`, section 6). The tag `v1.1` names the
release commit; the files that the flow and `signoff` read for the layout
equal a0b7293's.

Release 1.0 builds from tag `v1.0` (commit 103e76c; tile run 8 and top run
26). It has the stager's PITCH fault that release 1.1 repairs, and it is
replaced by release 1.1.

RTL: release 1.1's RTL is that of commit a0b7293. Against release 1.0
(commit 43c9113) it changes two things: the tile's stage gates take
`clk_core` and AND `root_enable` into their enable (commit a07b9fb, one
gating level; the function is unchanged), and the stager takes a bin's
`PITCH` in the cycle of its `ENABLE` decision (commit a0b7293).

Closed in release 1.1 (build of tile run 14 and top run 32 at a0b7293):
- Specification (with floorplan and clocking), interface, integration notes,
  design review table and verification plan in `doc/`.
- Bit-exact reference model with 33 tests, and generated vectors.
- RTL of both levels at full size: eight tiles at LANES = 2, four
  `fakeram_256x128` banks, a 384-bit feed, a 16-entry output queue.
- A bin takes `ENABLE` and `PITCH` from one control transfer: the locked
  bench's run `test=reset_race` offers beat 0 in each of 24 `clk_core`
  cycles after `presetn` alone at its minimum length; it fails on release
  1.0's RTL (block 456, address 3a20e6 expected, f7571d seen) and passes on
  release 1.1's.
- Bench of twelve runs at the top and two at the tile, all passing under
  `signoff`; `signoff` allows twelve runs a level, so `test=corners` runs
  in the tile's list, whose bench is the top's testbench with every RTL
  file. Mutants pass the bars: 93.3% of all and 80.0% in control logic at
  the top (the same six survivors as before), 90.0% and 80.0% at the tile.
  Lines and branches are 100% covered.
- `etc_tile` routed to GDS, `SIGNOFF PASS` (tile run 14): one gating level
  and a hand-built tree, 231.8 ps mean insertion at SS; port skew 24.9 ps,
  clock-pin slew 34.4 ps.
- `etc_top` routed to GDS with the tile's layout merged, `SIGNOFF PASS`
  (top run 32, variant `eco_vt`): `clk_core` at the north edge's centre,
  a centre-fed hand-built trunk and no delay line, 462.7 ps mean register
  insertion at SS (746.9 ps in release 1.0); clock-pin slew 37.1 ps at TT
  and port skew 27.8 ps at SS, both within a tenth of their bounds; tile
  pins on the trunk through tap chains aimed at their column stages
  (design review CK-1 to CK-4). Among its checks DRC, LVS, routing,
  equivalence, RTL match, structure, crossings, gate-level simulation (24
  of 24), power, IR drop, `slack` at every corner, `clocks`, `electrical`,
  `levels` and goals.
- The ECO stage repairs slew and capacitance on `signoff`'s extracted
  parasitics (12 nets in top run 32), then setup and hold (172 hold
  cells), and routes clean.
- `make signoff` builds both levels from a clean checkout, unchanged while
  it runs, runs `signoff` and the project's own measurements on them, and
  records `runs/signoff.csv` (tile run 14, top run 32).
- Flat timing (top run 32): setup and hold met at SS, TT and FF in `func`
  and `shift`; the views are no more optimistic than flat timing at any
  interface endpoint in `func`.
- The project's own measurements, each seen to fail on a broken input:
  flat timing with interface skew and views against flat per endpoint,
  clock report, scan flush (20 chains, 29,937 flops), four-state reset on
  the final netlists of both levels, SLVT share, power ratios, floorplan
  targets at both levels (21 of 21 at the top), bump field, worst-path
  excerpts, hand-off read-back.

Open in release 1.1:
- Interface skew (`signoff/pending`, fifth attempt; design review C-1,
  C-2, C-9 to C-18 and CK-1 to CK-4). Measured at the tile's reference
  register in top run 32, the inputs' hold side reaches +127.3 ps at SS
  against +48.4 ps, +88.0 ps at TT against +25.1 ps and +69.2 ps at FF
  against +11.6 ps; the inputs' setup side -82.4 ps at FF against -81 ps
  (`u_tile1`); the outputs' setup side +157.2 ps at SS against +118 ps
  (`u_tile5`). The tile chains are tuned at the tree step on estimated
  parasitics, and the routed pins stand 8.8 to 40.8 ps away from that
  estimate at SS; column 1's stage, which feeds `u_tile1` and `u_tile5`,
  spreads by about 50 ps, so those tiles span both sides of the window.
  Release 1.0 reached +148.2, +101.1 and +74.0 ps on the inputs' hold side.
- The views are more optimistic than flat timing at `scan_out[0]` setup
  in `shift`: `u_tile0` by 2.3 ps at TT and 11.3 ps at FF, `u_tile1` by
  5.2 ps at FF, on slacks of 7.7 ns (`signoff/pending` flat-timing).
- The tile's flow and its sign-off at SS take the port budgets from the
  same reference register (`g_lane[1].u_lane.square[86]`), but sign-off
  picks `u_pack.snap_total[14]` at TT and `u_pack.snap_total[58]` at FF,
  and the views' session, which has no port driver,
  `g_lane[0].u_lane.square[100]` at every corner; the top aims the tile
  pins with the last one's insertion (tile run 13, whose layout tile run 14
  repeats).
- Hold cells at the top: 2,160, against an aim of 1,282, half of release
  1.0's 2,563.
- The cause of the views' looser setup arcs at the tile inputs (up to
  145.6 ps on release 1.0's build) is not found; a 150 ps setup uncertainty
  at the tile pins covers it.
- Mutant survivors: the tile harness catches five of the tile's seven, which
  `make tile-test` requires; 108 and 109 pass it, and the top's survivor 93
  is caught by no harness (`doc/verification.rst`, section 4.1).
- No test checks the `pclk` cycle in which an APB write takes effect. A
  change of `etc_apb` that writes in the setup phase of a selected
  transfer alone has not been run against the harnesses or the testbench
  (verification plan, section 3.3).
- Idle standard-cell power rose from 9.49% (top run 31) to 11.80% of full
  rate (bound 15%); the top's ungated register tree draws 1.12 mW of the
  top's 2.90 mW idle. The change between the two builds was not measured
  apart.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM and clock-gate models |
| `model/` | the bit-exact reference model, decoder, tests and vector generator |
| `tests/` | generated vectors, the tile, feeder and APB bus harnesses, and inputs of the own checks' self-tests |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | the project's own checks and measurements, and the CI script |
| `signoff/` | sign-off configurations, locked limits, generated bump fields and pending items |
| `doc/` | specification (with floorplan and clocking), interface, integration notes, design review, verification plan |
| `runs/` | run records, report excerpts and layout pictures |
