#!/usr/bin/env bash
# =============================================================================
# run.sh: etc_top on a shared APB bus, its faults and its RTL changes
# =============================================================================
# Builds tests/apb/apb_bus_tb.sv with etc_top's RTL under Verilator and runs
# it; the run must pass. Each check must also fail once: the harness's own
# faults (+fault=NAME) each give their expected miss, and so do one-line
# changes of rtl/etc_apb.sv, each made in a copy of the RTL. Writes only
# under build/apb/, or under APB_OUT when it is set.

set -u
cd "$(dirname "$0")/../.."

OUT=${APB_OUT:-build/apb}
JOBS=${JOBS:-8}
status=0

mapfile -t RTL < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ---------------------------------------------------------------------------
# Build: folder, RTL folder
# ---------------------------------------------------------------------------
build() {
  local dir=$1
  local rtl=$2
  local sources=()
  local file
  for file in "${RTL[@]}"; do
    sources+=("$rtl/${file#rtl/}")
  done
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-INITIALDLY -Wno-ZERODLY -j "$JOBS" --top-module apb_bus_tb -Mdir "$dir/obj" \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv "${sources[@]}" \
    tests/apb/apb_bus_tb.sv > "$dir/build.log" 2>&1
}

# ---------------------------------------------------------------------------
# Run: folder, label, name, PASS or FAIL, plusargs, expected misses...
# ---------------------------------------------------------------------------
# Each expected miss is text that a line 'MISS ...' of the log must hold.
run() {
  local dir=$1
  local label=$2
  local name=$3
  local want=$4
  local plusargs=$5
  shift 5
  local log=$dir/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$dir/obj/Vapb_bus_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
  local got=ERROR
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "PASS" ] && ! grep -q -e "^MISS" -e "%Error" "$log"; then
    got=PASS
  elif [ "$last" = "FAIL" ] && ! grep -q "%Error" "$log"; then
    got=FAIL
  fi
  local ok=1
  [ "$got" = "$want" ] || ok=0
  local expected
  local absent=()
  for expected in "$@"; do
    if ! grep "^MISS" "$log" | grep -qF -- "$expected"; then
      ok=0
      absent+=("$expected")
    fi
  done
  if [ $ok -eq 1 ]; then
    echo "ok    $label $name: $got as expected"
  else
    echo "MISS  $label $name: $got, expected $want (see $log)"
    for expected in "${absent[@]}"; do
      echo "      no miss that holds \"$expected\""
    done
    status=1
  fi
  grep "^MISS" "$log" | head -4 | sed "s/^/      /"
}

# ---------------------------------------------------------------------------
# The unchanged RTL, and the harness's own faults
# ---------------------------------------------------------------------------
dir=$OUT/harness
label=harness
rm -rf "$dir"
if build "$dir" rtl; then
  run "$dir" $label main         PASS ""
  run "$dir" $label select_other FAIL "+fault=select_other" \
    "CTRL after another slave's write:" \
    "PITCH after another slave's write:" \
    "while ENABLE is 0" \
    "STATUS.TLAST_ERROR after another slave's write of 1"
  run "$dir" $label no_enable    FAIL "+fault=no_enable" \
    "CTRL after a selected write:" \
    "s_axis_tready not high"
  run "$dir" $label no_short_bin FAIL "+fault=no_short_bin" \
    "STATUS.TLAST_ERROR after a short bin" \
    "TLAST_ERRORS after a short bin"
  run "$dir" $label no_clear     FAIL "+fault=no_clear" \
    "STATUS.TLAST_ERROR after a selected write of 1"
else
  echo "MISS  $label: build failed (see $dir/build.log)"
  status=1
fi

# ---------------------------------------------------------------------------
# One-line changes of the RTL: name, file, old text, new text, misses...
# ---------------------------------------------------------------------------
mutant() {
  local name=$1
  local file=$2
  local from=$3
  local to=$4
  shift 4
  local dir=$OUT/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  if ! python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: {old!r} found {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "MISS  mutant $name: the change does not apply"
    status=1
    return
  fi
  if ! build "$dir" "$dir/rtl"; then
    echo "MISS  mutant $name: build failed (see $dir/build.log)"
    status=1
    return
  fi
  run "$dir" mutant "$name" FAIL "" "$@"
}

# apb_psel ORed in place of ANDed into the access term: the other slave's
# writes set ENABLE, change PITCH and clear TLAST_ERROR.
mutant access_or etc_apb.sv \
  "assign access      = apb_psel & apb_penable & pclk_rst_n;" \
  "assign access      = apb_psel | apb_penable & pclk_rst_n;" \
  "CTRL after another slave's write:" \
  "PITCH after another slave's write:" \
  "while ENABLE is 0" \
  "STATUS.TLAST_ERROR after another slave's write of 1"

# apb_psel left out of the clear term alone: the other slave's write of 1 to
# STATUS bit 2 clears TLAST_ERROR.
mutant clear_unselected etc_apb.sv \
  "assign write_clear = write_ok & (index == INDEX_STATUS) & apb_pwdata[2];" \
  "assign write_clear = apb_penable & apb_pwrite & address_ok & (index == INDEX_STATUS) & apb_pwdata[2];" \
  "STATUS.TLAST_ERROR after another slave's write of 1"

exit $status
