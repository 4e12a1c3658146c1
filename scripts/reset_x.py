#!/usr/bin/env python3
# =============================================================================
# reset_x.py: four-state reset simulation of a level in Icarus
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "etc_top":  {"design": "design.json",          "bench": "tests/reset_x/reset_x_top_tb.sv",  "top": "reset_x_top_tb"},
    "etc_tile": {"design": "designs/etc_tile.json", "bench": "tests/reset_x/reset_x_tile_tb.sv", "top": "reset_x_tile_tb"},
}
MODELS    = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
SCENARIOS = ["", "+access"]


def arguments():
    parser = argparse.ArgumentParser(description="Control outputs are 0 or 1 in every cycle after reset, all registers starting at X")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--out", required=True, help="scratch folder, e.g. build/checks/reset_x/etc_top")
    return parser.parse_args()


def main():
    args = arguments()
    level = LEVELS[args.level]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / level["design"]).read_text())
    files = list(design["files"])
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in files:
            print(f"error: {original} is not an RTL file of {args.level}\nRESET_X FAIL")
            return 1
        files[files.index(original)] = copy
    sources = files + MODELS + [level["bench"]]
    for path in sources:
        if not (ROOT / path).is_file() and not Path(path).is_file():
            print(f"error: {path} is missing\nRESET_X FAIL")
            return 1
    print(f"{args.level}: {' '.join(files)}")

    # Build
    binary = out / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", level["top"],
               *[str(path if Path(path).is_absolute() else (ROOT / path if (ROOT / path).is_file() else Path(path).resolve())) for path in sources]]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode:
        print(f"error: iverilog failed, see {out / 'build.log'}\n{build.stderr[-2000:]}\nRESET_X FAIL")
        return 1

    # One run per scenario
    failures = 0
    for scenario in SCENARIOS:
        name = scenario.lstrip("+") or "idle"
        try:
            run = subprocess.run(["vvp", "-n", str(binary), *([scenario] if scenario else [])],
                                 capture_output=True, text=True, timeout=1800)
            text = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            text = "time-out after 1800 s\n"
        (out / f"{name}.log").write_text(text)
        for line in text.splitlines():
            if line.startswith(("unknown:", "checked", "expected", "RESET_X")):
                print(f"  {name}: {line}")
        if not re.search(rf"^RESET_X PASS {args.level} {name}$", text, re.M):
            failures += 1
            if "RESET_X" not in text:
                print(f"  {name}: no verdict, see {out / (name + '.log')}")

    print(f"RESET_X {'FAIL' if failures else 'PASS'} {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
