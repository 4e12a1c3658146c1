#!/usr/bin/env bash
# =============================================================================
# run.sh: etc_feeder harness, its faults and its RTL changes
# =============================================================================
# Builds the harness with Verilator and runs it from random and all-ones
# initial states, at L = 2 and 4. Each check must also fail once on a
# deliberate fault of its input, and the column-stage checks must fail on
# two one-line changes of the RTL that leave the ports of etc_top alone.
# Writes only under build/feeder/, or under FEEDER_OUT when it is set.

set -u
cd "$(dirname "$0")/../.."

OUT=${FEEDER_OUT:-build/feeder}
JOBS=${JOBS:-3}
RTL=(
  etc_pkg.sv
  etc_cg.sv
  etc_feeder.sv
)
status=0

# ---------------------------------------------------------------------------
# Build: folder, RTL folder
# ---------------------------------------------------------------------------
build() {
  local dir=$1
  local rtl=$2
  local sources=()
  local file
  for file in "${RTL[@]}"; do
    sources+=("$rtl/$file")
  done
  mkdir -p "$dir"
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module feeder_tb \
    --Mdir "$dir/obj" -o feeder_tb \
    tb/models/ICGx1_ASAP7_75t_R.sv "${sources[@]}" tests/feeder/feeder_tb.sv \
    > "$dir/build.log" 2>&1
}

# ---------------------------------------------------------------------------
# Run: expect PASS, or expect FAIL with a given miss
# ---------------------------------------------------------------------------
run() {
  local dir=$1
  local label=$2
  local name=$3
  local want=$4
  local miss=$5
  shift 5
  local log=$dir/$name.log
  "$dir/obj/feeder_tb" "$@" > "$log" 2>&1
  if grep -q "^PASS" "$log"; then
    got=PASS
  elif grep -q "^FAIL" "$log"; then
    got=FAIL
  else
    got=ERROR
  fi
  if [ "$got" = "$want" ] && { [ -z "$miss" ] || grep -q "^MISS.*$miss" "$log"; }; then
    echo "ok    $label $name: $got as expected"
  else
    echo "MISS  $label $name: $got, expected $want $miss (see $log)"
    status=1
  fi
}

dir=$OUT/feeder
label=feeder
if build "$dir" rtl; then
  start="+verilator+rand+reset+2 +verilator+seed+7"
  run "$dir" $label main         PASS ""                      +seed=1 $start
  run "$dir" $label seed2        PASS ""                      +seed=2 +verilator+rand+reset+2 +verilator+seed+11
  run "$dir" $label ones         PASS ""                      +seed=3 +verilator+rand+reset+1
  run "$dir" $label lanes4       PASS ""                      +seed=4 +lanes=4 +verilator+rand+reset+2 +verilator+seed+5
  run "$dir" $label bad_data     FAIL "with other data"       +seed=1 $start +corrupt_data=100
  run "$dir" $label bad_addr     FAIL "expected block 150 @"  +seed=1 $start +corrupt_addr=150
  run "$dir" $label late         FAIL "feed_valid 1, expected 0" +seed=1 $start +skew=1
  run "$dir" $label early_ready  FAIL "input buffer full"     +seed=1 $start +ready_early=24
  run "$dir" $label reset_tail   FAIL "in reset"              +seed=1 $start +reset_tail=8
  run "$dir" $label credits      FAIL "no free queue entry"   +seed=1 $start +credit_limit=16
  run "$dir" $label no_limit     FAIL "never reached"         +seed=1 $start +credit_limit=18
  run "$dir" $label extra_out    FAIL "busy 1 with 0 blocks"  +seed=1 $start +extra_out
  run "$dir" $label slow_tiles   FAIL "cycles per block"      +seed=1 $start +slow_tiles=16
  run "$dir" $label silent_tile  FAIL "stalled"               +seed=1 $start +silent_tile=3
  grep "^FIGURE" "$dir/main.log" | sed "s/^/      $label /"
else
  echo "MISS  $label build failed (see $dir/build.log)"
  status=1
fi

# ---------------------------------------------------------------------------
# Changes that leave the ports of etc_top alone
# ---------------------------------------------------------------------------
# The first is survivor 104 of the mutants check of signoff, the load of the
# column-1 stage held at 1. The RTL is copied, the change is made in the
# copy, and the harness must fail with the given miss.
mutant() {
  local name=$1
  local file=$2
  local from=$3
  local to=$4
  local miss=$5
  local dir=$OUT/mutant_$name
  local label="mutant"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {old!r} found {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "MISS  $label $name: the change does not apply"
    status=1
    return
  fi
  if ! build "$dir" "$dir/rtl"; then
    echo "MISS  $label $name: build failed (see $dir/build.log)"
    status=1
    return
  fi
  run "$dir" "$label" "$name" FAIL "$miss" +seed=1 +verilator+rand+reset+2 +verilator+seed+7
}

mutant column1_load etc_feeder.sv \
  "assign load = |(incoming_target & reach);" \
  "assign load = (c == 1) | (|(incoming_target & reach));" \
  "column 1 stage changed with no hand-off entering it"
mutant stage_gate_reset etc_feeder.sv \
  ".enable      (load | ~rst_n)," \
  ".enable      (load)," \
  "gate closed at an edge of reset"

exit $status
