#!/usr/bin/env bash
# =============================================================================
# run.sh: Verilator build and every run of the top-level testbench
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=${TB_OUT:-build/tb}
jobs=${JOBS:-3}
mkdir -p "$out/logs"

# -----------------------------------------------------------------------------
# Sources, runs and clock from design.json
# -----------------------------------------------------------------------------
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"]))
print("tb/models/ICGx1_ASAP7_75t_R.sv")
print("tb/models/fakeram_256x128.sv")
print("\n".join(design["bench"]["files"]))')
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source: $file"
    echo "RUN FAIL"
    exit 1
  fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-INITIALDLY -Wno-ZERODLY -j "$jobs" --top-module etc_tb -Mdir "$out/obj" \
      "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "RUN FAIL"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs, $jobs at a time
# -----------------------------------------------------------------------------
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vetc_tb" $plusargs "+period_ns=$period" > "$out/logs/$name.log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict=FAIL
  if [[ $(grep -v '^- ' "$out/logs/$name.log" | tail -1) == "BENCH PASS" ]] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" "$out/logs/$name.log"; then
    verdict=PASS
  fi
  local cycles
  cycles=$(sed -n 's/^FIGURE cycles //p' "$out/logs/$name.log")
  printf "%-20s %-5s %8s cycles %6.2f s\n" "$name" "$verdict" "${cycles:--}" "$seconds" > "$out/logs/$name.result"
}

for plusargs in "${runs[@]}"; do
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n
  done
  run_one "$plusargs" &
done
wait

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  cat "$out/logs/$name.result"
  grep -q " PASS " "$out/logs/$name.result" || failed=$((failed + 1))
done
grep -h "FIGURE pixels_per_cycle" "$out"/logs/*.log || true

if (( failed > 0 )); then
  echo "RUN FAIL: $failed of ${#runs[@]} runs"
  exit 1
fi
echo "RUN PASS: ${#runs[@]} runs"
