# ==============================================================================
# Makefile: build, test and sign-off targets of Sarcolite-ETC
# ==============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
JOBS     ?= 8
# The tile's sign-off shares the machine with the top's flow (8 threads)
TILE_JOBS ?= 6
export TMPDIR := /tmp

.PHONY: all ci model-test vectors vectors-check tile-test bench mutants coverage early clean

all: ci

# The one test command: every landing check, with a closing count.
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors:
	$(PYTHON) model/gen_vectors.py

# The committed vectors must equal a fresh generation.
vectors-check:
	rm -rf build/vectors-check
	$(PYTHON) model/gen_vectors.py --out build/vectors-check
	diff -r -x README.rst tests/cases build/vectors-check

# ------------------------------------------------------------------------------
# Tile harness
# ------------------------------------------------------------------------------
tile-test:
	bash tests/tile/run.sh

# ------------------------------------------------------------------------------
# Feeder harness
# ------------------------------------------------------------------------------
.PHONY: feeder-test
feeder-test:
	bash tests/feeder/run.sh

# ------------------------------------------------------------------------------
# APB harness: etc_top on an APB bus shared with another slave
# ------------------------------------------------------------------------------
.PHONY: apb-test
apb-test:
	bash tests/apb/run.sh

# ------------------------------------------------------------------------------
# Function checks by signoff
# ------------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/etc_top.toml --only lock,design,bench --out build/signoff-only/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run signoff/etc_top.toml --only lock,design,bench,mutants --out build/signoff-only/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run signoff/etc_top.toml --only design,bench,coverage --out build/signoff-only/coverage -j $(JOBS)

-include flow/flow.mk
-include flow/etc_top/top.mk
-include scripts/checks.mk
-include scripts/bumps.mk
-include scripts/flat.mk
-include scripts/fpcheck.mk
-include scripts/reports.mk
-include scripts/handoff.mk

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Early sign-off and the floorplan check's self-test
# ------------------------------------------------------------------------------
TILE_RESULTS := build/flow/etc_tile/results/asap7/etc_tile/$(FLOW_VARIANT)

.PHONY: tile-early top-early-synth check-selftest
tile-early:
	$(SIGNOFF) run signoff/etc_tile.toml --early $(TILE_RESULTS)/3_place.odb --out build/signoff-early/etc_tile

top-early-synth:
	$(SIGNOFF) run signoff/etc_top.toml --early build/flow/etc_top/results/asap7/etc_top/$(FLOW_VARIANT)/1_2_yosys.v --out build/signoff-early/etc_top

# The check must fail on a placement with a cut scan hop and a moved pin.
check-selftest:
	$(call flow_run,etc_tile,scripts/check_floorplan_damage.tcl,damage_3_place) DAMAGE_DB=3_place
	if $(MAKE) --no-print-directory flow-etc_tile-check-3_place_damaged; then \
	  echo "check-selftest: the floorplan check passed a damaged placement"; exit 1; \
	else \
	  echo "check-selftest: the floorplan check failed the damaged placement, as it must"; \
	fi

# ------------------------------------------------------------------------------
# Full rebuild and sign-off
# ------------------------------------------------------------------------------
# Every result from a clean checkout, in order: the tile to GDS, its abstract
# (one corner a session), its sign-off; the top to GDS, the bump field
# against the top's floorplan, signoff's parasitics of the routed top, the
# ECO stage on them (variant eco), signoff's parasitics of the ECO result,
# Vt swaps on those (variant eco_vt), the top's sign-off of that result;
# then the project's own measurements on the final netlists. Both sign-off
# runs compare their figures with runs/signoff.csv; signoff-record writes
# them instead.
SIGNOFF_RECORD ?=
TOP_PARASITICS := build/signoff-only/etc_top-parasitics
TOP_ECO_PARASITICS := build/signoff-only/etc_top-eco-parasitics

# The tile's sign-off runs beside the top's flow, which needs only the
# tile's views: signoff runs them as two jobs, and the measurements wait for
# both. Each recipe's own makes run one job at a time.
.PHONY: signoff signoff-run signoff-tile signoff-tile-views signoff-top signoff-record measurements
signoff:
	$(MAKE) -j2 signoff-run

signoff-run: signoff-tile signoff-top
	$(MAKE) measurements

signoff-tile-views:
	$(MAKE) -j1 flow-etc_tile-finish
	$(MAKE) -j1 flow-etc_tile-abstract ABSTRACT_SOURCE=6_final

signoff-tile: signoff-tile-views
	$(SIGNOFF) run signoff/etc_tile.toml -j $(TILE_JOBS) $(SIGNOFF_RECORD)

signoff-top: signoff-tile-views
	$(MAKE) -j1 flow-etc_top-finish
	$(MAKE) -j1 bumps-check
	$(SIGNOFF) run signoff/etc_top.toml --only parasitics -D variant=base --out $(TOP_PARASITICS) -j $(JOBS)
	$(MAKE) -j1 top-eco ECO_SOURCE=base ECO_VARIANT=eco ECO_PARASITICS=$(CURDIR)/$(TOP_PARASITICS)/parasitics
	$(SIGNOFF) run signoff/etc_top.toml --only parasitics -D variant=eco --out $(TOP_ECO_PARASITICS) -j $(JOBS)
	$(MAKE) -j1 top-eco-vt ECO_VT_SOURCE=eco ECO_VT_VARIANT=eco_vt ECO_PARASITICS=$(CURDIR)/$(TOP_ECO_PARASITICS)/parasitics
	$(SIGNOFF) run signoff/etc_top.toml -D variant=eco_vt -j $(JOBS) $(SIGNOFF_RECORD)

# Each measurement runs even when one before it fails (-k); make still ends
# with a failure if any of them failed.
measurements:
	$(MAKE) -k flat-timing clock-report checks

signoff-record:
	$(MAKE) signoff SIGNOFF_RECORD=--record
