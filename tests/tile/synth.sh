#!/usr/bin/env bash
# =============================================================================
# synth.sh: generic Yosys synthesis of etc_tile for LANES = 2 and 4
# =============================================================================
# Flattens and synthesizes the tile to Yosys's generic cells, with the clock
# gate as a black box. Fails on a latch, a combinational loop or any other
# problem that check reports, and prints the flop, clock-gate and cell counts.
# The latch and loop checks first run on two small faulty modules and must
# fail there. Writes only under build/tile/synth/.

set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

OUT=build/tile/synth
mkdir -p "$OUT"
status=0

cat > "$OUT/icg_blackbox.sv" <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
EOF

# ---------------------------------------------------------------------------
# Faulty modules for the checks
# ---------------------------------------------------------------------------
cat > "$OUT/fault_latch.sv" <<'EOF'
module fault_latch (input logic enable, input logic d, output logic q);
  always_latch if (enable) q = d;
endmodule
EOF

cat > "$OUT/fault_loop.sv" <<'EOF'
module fault_loop (input logic a, output logic y);
  logic b;
  assign b = a ^ y;
  assign y = !b;
endmodule
EOF

# check -assert fails the script on a loop; the latch count is read back.
checks() {
  cat <<EOF
proc
check -assert
flatten
synth -top $1
check -assert
tee -o $OUT/$2.stat stat
tee -o $OUT/$2.latches select -count t:\$_DLATCH* t:\$dlatch* t:\$_SR* t:\$sr t:\$_DLATCHSR*
EOF
}

latches() {
  grep -o "[0-9]* objects" "$OUT/$1.latches" | grep -o "[0-9]*"
}

{ echo "read_slang $OUT/fault_latch.sv --top fault_latch"; checks fault_latch fault_latch; } > "$OUT/fault_latch.ys"
yosys -q -l "$OUT/fault_latch.log" "$OUT/fault_latch.ys" > /dev/null 2>&1
if [ "$(latches fault_latch 2>/dev/null)" = "1" ]; then
  echo "ok    latch check fails on fault_latch"
else
  echo "MISS  latch check does not see the latch in fault_latch"
  status=1
fi

{ echo "read_slang $OUT/fault_loop.sv --top fault_loop"; checks fault_loop fault_loop; } > "$OUT/fault_loop.ys"
if yosys -q -l "$OUT/fault_loop.log" "$OUT/fault_loop.ys" > /dev/null 2>&1; then
  echo "MISS  loop check passes fault_loop"
  status=1
else
  echo "ok    loop check fails on fault_loop"
fi

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
for lanes in 2 4; do
  name=etc_tile_lanes$lanes
  {
    echo "read_slang -G LANES=$lanes rtl/etc_pkg.sv rtl/etc_cg.sv $OUT/icg_blackbox.sv" \
         "rtl/etc_lane.sv rtl/etc_tacc.sv rtl/etc_base.sv rtl/etc_sched.sv rtl/etc_pack.sv" \
         "rtl/etc_tile.sv --top etc_tile"
    echo "hierarchy -check -top etc_tile"
    checks etc_tile "$name"
  } > "$OUT/$name.ys"
  if ! yosys -q -l "$OUT/$name.log" "$OUT/$name.ys" > /dev/null 2>&1; then
    echo "MISS  LANES=$lanes synthesis or check failed (see $OUT/$name.log)"
    status=1
    continue
  fi
  count=$(latches "$name")
  if [ "$count" != "0" ]; then
    echo "MISS  LANES=$lanes $count latches"
    status=1
  fi
  flops=$(grep -E '^ +[0-9]+ +\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF)' "$OUT/$name.stat" | awk '{s += $1} END {print s + 0}')
  gates=$(grep -E '^ +[0-9]+ +ICGx1' "$OUT/$name.stat" | awk '{print $1}')
  cells=$(grep -E '^ +[0-9]+ +cells$' "$OUT/$name.stat" | awk '{print $1}')
  echo "ok    LANES=$lanes: $cells generic cells, $flops flops, $gates clock gates, $count latches"
done

exit $status
