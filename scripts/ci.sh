#!/usr/bin/env bash
# ==============================================================================
# ci.sh: the landing checks, one line of verdict each
# ==============================================================================
# Each step runs to its end even when an earlier one failed. The last line
# counts the steps in the form that CI reads.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s  (log $log)"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# ------------------------------------------------------------------------------
# Model, vectors and harnesses
# ------------------------------------------------------------------------------
step model_tests      make model-test
step vectors_current  make vectors-check
step tile_harness     make tile-test
step feeder_harness   make feeder-test
step apb_harness      make apb-test

# ------------------------------------------------------------------------------
# Function checks by signoff
# ------------------------------------------------------------------------------
# One run, so that design and bench run once for both mutants and coverage.
step signoff_function signoff run signoff/etc_top.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff-only/function -j 8

# ------------------------------------------------------------------------------
# Tile through global placement, with its early sign-off and floorplan check
# ------------------------------------------------------------------------------
step tile_placed      make flow-etc_tile-synth flow-etc_tile-floorplan flow-etc_tile-place
step tile_floorplan   make flow-etc_tile-check-3_place
step tile_early       make tile-early
step check_selftest   make check-selftest

# ------------------------------------------------------------------------------
# Top synthesis and its early sign-off
# ------------------------------------------------------------------------------
# The top reads the tile as a macro: its abstract comes from the placed tile.
step tile_abstract    make flow-etc_tile-abstract ABSTRACT_SOURCE=3_place
step top_synth        make flow-etc_top-synth
step top_early        make top-early-synth

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
