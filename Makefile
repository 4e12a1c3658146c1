# ==============================================================================
# Makefile: build, test and sign-off targets of Sarcolite-ETC
# ==============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
SIGNOFF  ?= signoff
JOBS     ?= 8
export TMPDIR := /tmp

.PHONY: all ci model-test vectors vectors-check tile-test bench mutants coverage early clean

all: ci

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

clean:
	rm -rf build/*
