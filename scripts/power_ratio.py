#!/usr/bin/env python3
# =============================================================================
# power_ratio.py: idle and quarter-rate power against full rate
# =============================================================================

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets of the requirements, section Targets
# -----------------------------------------------------------------------------
IDLE_MAX_PCT    = 15.0
QUARTER_MAX_PCT = 40.0

FULL    = "workload"
QUARTER = "quarter"
IDLE    = "idle"


def arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and quarter-rate runs against the full-rate run")
    parser.add_argument("config", help="signoff configuration, e.g. signoff/etc_tile.toml")
    parser.add_argument("--var", default="test", help="entry of [vars] that selects the bench run")
    parser.add_argument("--out", default="build/checks/power", help="one signoff folder per run below this")
    parser.add_argument("--jobs", type=int, default=3, help="cores for all signoff runs together")
    parser.add_argument("--tile-config", help="the tile's configuration, when CONFIG is the top's")
    parser.add_argument("--tile-out", default="build/checks/power/etc_tile", help="one signoff folder per run of the tile below this")
    parser.add_argument("--tiles", type=int, default=8, help="tile copies in the top")
    parser.add_argument("--read-only", action="store_true", help="judge the reports already in --out, run nothing")
    parser.add_argument("--tile-read-only", action="store_true",
                        help="run the top's power only, and take the tile's reports already in --tile-out")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a further -D of the top's signoff runs, e.g. variant=r22")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_signoff(config, var, run, folder, cores, defines=()):
    command = ["signoff", "run", config, "--only", "power", "-D", f"{var}={run}", "--out", str(folder), "-j", str(cores)]
    for define in defines:
        command += ["-D", define]
    folder.parent.mkdir(parents=True, exist_ok=True)
    log = folder.parent / f"{run}.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
def read_power(folder, run, var):
    """(total, macro) in mW from one run's report.json, or an error text."""
    path = folder / "report.json"
    if not path.is_file():
        return None, f"{path}: missing"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path}: unreadable ({error})"

    check = report.get("checks", {}).get("power")
    if not check:
        return None, f"{path}: no power check"
    if check.get("status") != "pass":
        return None, f"{path}: power check is {check.get('status')}"

    # The run's name in the total item proves which bench run gave the activity.
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not totals or f"{var}={run}" not in totals[0]:
        return None, f"{path}: the power item does not name the run {var}={run}"

    figures = check.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)):
            return None, f"{path}: figure {name} missing"
        values[name] = float(value)
    return (values["power_mw"], values["macro_power_mw"]), None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = arguments()
    runs = (FULL, QUARTER, IDLE)

    # At the top, macro_power_mw holds the SRAMs and the tiles, so each run's
    # tile power is measured at the tile's level and added back per copy.
    levels = [(args.config, Path(args.out), 1)]
    if args.tile_config:
        levels.append((args.tile_config, Path(args.tile_out), args.tiles))
    jobs = [(config, folder / run, run) for config, folder, _ in levels for run in runs]
    if args.tile_read_only:
        jobs = [job for job in jobs if job[0] == args.config]

    if not args.read_only:
        cores = max(1, args.jobs // len(runs))
        with ThreadPoolExecutor(len(runs)) as pool:
            codes = list(pool.map(lambda job: run_signoff(job[0], args.var, job[2], job[1], cores,
                                                          args.define if job[0] == args.config else ()), jobs))
        for (config, folder, run), code in zip(jobs, codes):
            print(f"signoff run {config} -D {args.var}={run}: exit {code}, log {folder.parent / (run + '.log')}")

    failures = []
    cells = {}
    print(f"{'level':<24} {'run':<10} {'total_mw':>10} {'macro_mw':>10} {'cells_mw':>10} {'copies':>6}  report")
    for config, folder, copies in levels:
        for run in runs:
            power, error = read_power(folder / run, run, args.var)
            if error:
                failures.append(error)
                print(f"{config:<24} {run:<10} {'-':>10} {'-':>10} {'-':>10} {copies:>6}  {error}")
                continue
            total, macro = power
            cells[run] = cells.get(run, 0.0) + copies * (total - macro)
            print(f"{config:<24} {run:<10} {total:>10.4f} {macro:>10.4f} {total - macro:>10.4f} {copies:>6}  {folder / run / 'report.json'}")
    for run in runs:
        if run in cells:
            print(f"cells_{run}_mw {cells[run]:.4f}")

    # Ratios
    complete = not failures
    if complete and cells[FULL] <= 0:
        failures.append(f"full-rate standard-cell power is {cells[FULL]:.4f} mW")
    elif complete:
        for run, limit in ((IDLE, IDLE_MAX_PCT), (QUARTER, QUARTER_MAX_PCT)):
            share = 100.0 * cells[run] / cells[FULL]
            ok = share <= limit
            print(f"{run}_ratio_pct {share:.2f} (at most {limit:g}) {'pass' if ok else 'FAIL'}")
            if not ok:
                failures.append(f"{run} is {share:.2f}% of full rate, above {limit:g}%")

    for failure in failures:
        print(f"error: {failure}")
    print("POWER_RATIO " + ("FAIL" if failures else "PASS") + f" {args.config}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
