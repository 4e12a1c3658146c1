#!/usr/bin/env python3
# =============================================================================
# slvt_share.py: SLVT cells over all placed cells, both levels
# =============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

# The requirements, section Targets
SLVT_MAX_PCT = 32.0

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FLAVORS  = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical cells, not counted: taps, fill and decap
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")

ODB_SCRIPT = """
read_db {path}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
  puts "MASTER $master $count"
}}
"""


def arguments():
    parser = argparse.ArgumentParser(description="SLVT share of all placed standard cells over the top and every tile copy")
    parser.add_argument("--top", help="final netlist (.v) or database (.odb) of etc_top")
    parser.add_argument("--tile", required=True, help="final netlist (.v) or database (.odb) of etc_tile")
    parser.add_argument("--tile-module", default="etc_tile", help="master name of the tile in the top")
    parser.add_argument("--copies", type=int, default=8, help="tile copies in the top")
    parser.add_argument("--tile-only", action="store_true", help="count the tile copies alone, without the top")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Masters of a netlist or database
# -----------------------------------------------------------------------------
def masters_of_netlist(path):
    text = Path(path).read_text()
    counts = Counter()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, expected one flat module")
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[master] += 1
    return counts


def masters_of_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT.format(path=Path(path).resolve()))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script.name],
                            capture_output=True, text=True, timeout=1800)
    Path(script.name).unlink()
    counts = Counter({master: int(count) for master, count in re.findall(r"^MASTER (\S+) (\d+)$", result.stdout, re.M)})
    if result.returncode or not counts:
        raise ValueError(f"{path}: openroad could not list its instances\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return counts


def masters(path):
    if not Path(path).is_file():
        raise ValueError(f"{path}: missing")
    return masters_of_database(path) if path.endswith(".odb") else masters_of_netlist(path)


def classify(counts, skip=()):
    """Cells by flavor, physical cells and other masters."""
    flavors, physical, other = Counter(), Counter(), Counter()
    for master, count in counts.items():
        if master in skip:
            continue
        if PHYSICAL.match(master):
            physical[master.split("_")[0]] += count
        elif match := KIT_CELL.match(master):
            flavors[FLAVORS[match[1]]] += count
        else:
            other[master] += count
    return flavors, physical, other


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = arguments()
    if not args.top and not args.tile_only:
        print("error: no top netlist given; --tile-only counts the tile copies alone\nSLVT_SHARE FAIL")
        return 1
    failures = []
    levels = []
    try:
        tile_flavors, tile_physical, tile_other = classify(masters(args.tile))
        if tile_other:
            failures.append(f"{args.tile}: masters that are no kit cell: {', '.join(sorted(tile_other))}")
        levels.append((f"{args.tile_module} x{args.copies}", args.tile, args.copies, tile_flavors, tile_physical))
        if args.top:
            top_counts = masters(args.top)
            copies = top_counts.get(args.tile_module, 0)
            if copies != args.copies:
                failures.append(f"{args.top}: {copies} instances of {args.tile_module}, expected {args.copies}")
            top_flavors, top_physical, top_other = classify(top_counts, skip=(args.tile_module,))
            levels.insert(0, ("etc_top", args.top, 1, top_flavors, top_physical))
            macros = ", ".join(f"{master} x{count}" for master, count in sorted(top_other.items()))
            if macros:
                print(f"macros, not counted: {macros}")
    except ValueError as error:
        print(f"error: {error}\nSLVT_SHARE FAIL")
        return 1

    # Table
    total = Counter()
    print(f"{'level':<14} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT%':>7}  file")
    for name, path, copies, flavors, physical in levels:
        cells = sum(flavors.values())
        share = 100.0 * flavors["SLVT"] / cells if cells else 0.0
        print(f"{name:<14} {flavors['RVT']:>8} {flavors['LVT']:>8} {flavors['SLVT']:>8} {cells:>8} {share:>6.2f}%  {path}")
        excluded = ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items())) or "none in the file"
        print(f"{'':<14} taps, fill and decap excluded: {excluded}")
        for flavor, count in flavors.items():
            total[flavor] += copies * count

    cells = sum(total.values())
    if cells == 0:
        failures.append("no standard cell counted")
        share = 0.0
    else:
        share = 100.0 * total["SLVT"] / cells
    scope = "tile copies only" if not args.top else "top and tile copies"
    print(f"{'all':<14} {total['RVT']:>8} {total['LVT']:>8} {total['SLVT']:>8} {cells:>8} {share:>6.2f}%  ({scope})")
    print(f"slvt_share_pct {share:.2f} (at most {SLVT_MAX_PCT:g})")
    if share > SLVT_MAX_PCT:
        failures.append(f"SLVT is {share:.2f}% of {cells} cells, above {SLVT_MAX_PCT:g}%")

    for failure in failures:
        print(f"error: {failure}")
    print(f"SLVT_SHARE {'FAIL' if failures else 'PASS'} {scope}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
