#!/usr/bin/env bash
# =============================================================================
# run.sh: etc_tile harness for LANES = 2 and 4
# =============================================================================
# Builds the harness with Verilator and runs it against tests/cases/tile,
# from random and all-ones initial states, for each lane count. Each check must also
# fail once on a deliberate fault: a wrong result bit, a result one cycle
# early or late, a wrong feed_ready window, a root gate stuck open, and
# skipped slots issued.
# Writes only under build/tile/.

set -u
cd "$(dirname "$0")/../.."

OUT=build/tile
JOBS=${JOBS:-3}
SOURCES=(
  rtl/etc_pkg.sv
  rtl/etc_cg.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  rtl/etc_lane.sv
  rtl/etc_tacc.sv
  rtl/etc_base.sv
  rtl/etc_sched.sv
  rtl/etc_pack.sv
  rtl/etc_tile.sv
  tests/tile/tile_tb.sv
)
status=0

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
build() {
  local lanes=$1
  local dir=$OUT/lanes$lanes
  mkdir -p "$dir"
  verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tile_tb -GLANES="$lanes" \
    --Mdir "$dir/obj" -o tile_tb \
    "${SOURCES[@]}" > "$dir/build.log" 2>&1
}

# ---------------------------------------------------------------------------
# Run: expect PASS, or expect FAIL with a given miss for a deliberate fault
# ---------------------------------------------------------------------------
run() {
  local lanes=$1
  local name=$2
  local want=$3
  local miss=$4
  shift 4
  local log=$OUT/lanes$lanes/$name.log
  "$OUT/lanes$lanes/obj/tile_tb" "$@" > "$log" 2>&1
  if grep -q "^PASS" "$log"; then
    got=PASS
  elif grep -q "^FAIL" "$log"; then
    got=FAIL
  else
    got=ERROR
  fi
  if [ "$got" = "$want" ] && { [ -z "$miss" ] || grep -q "^MISS.*$miss" "$log"; }; then
    echo "ok    LANES=$lanes $name: $got as expected"
  else
    echo "MISS  LANES=$lanes $name: $got, expected $want $miss (see $log)"
    status=1
  fi
}

for lanes in 2 4; do
  if ! build "$lanes"; then
    echo "MISS  LANES=$lanes build failed (see $OUT/lanes$lanes/build.log)"
    status=1
    continue
  fi
  run "$lanes" main       PASS ""                     +seed=1 +verilator+rand+reset+2 +verilator+seed+7
  run "$lanes" seed2      PASS ""                     +seed=2 +verilator+rand+reset+2 +verilator+seed+11
  run "$lanes" ones       PASS ""                     +seed=3 +verilator+rand+reset+1
  run "$lanes" bad_word   FAIL "got .*, expected"     +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +corrupt=100
  run "$lanes" early      FAIL "result at cycle"      +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +skew=1
  run "$lanes" late       FAIL "missing"              +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +skew=-2
  run "$lanes" ready      FAIL "feed_ready"           +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +ready_skew=1
  run "$lanes" stuck_root FAIL "root gate open"       +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +stuck_root
  run "$lanes" no_skip    FAIL "expected a skipped"   +seed=1 +verilator+rand+reset+2 +verilator+seed+7 +no_skip
  grep "^FIGURE" "$OUT/lanes$lanes/main.log" | sed "s/^/      LANES=$lanes /"
done

exit $status
