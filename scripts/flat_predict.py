#!/usr/bin/env python3
# =============================================================================
# flat_predict.py: interface figures of a trial at global route, corrected
# =============================================================================

"""Predicts the interface figures that a trial would read at sign-off.

Reads three make flat-timing reports (the per-tile table of each corner's
report.txt): a built run at sign-off, the same run at global route
(make flat-timing-grt on its flow), and a trial at global route. For each
tile copy, direction and corner it prints

    trial at global route + (built at sign-off - built at global route)

for the inputs' hold-side maximum, the inputs' setup-side minimum, the
inputs' worst setup slack and the outputs' setup-side maximum, beside the
bounds of scripts/flat_timing.py. The correction carries the gap between
estimated and extracted parasitics, and the ECO's repairs, from the built
run to the trial, tile by tile; the figures are estimates."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import SKEW_BUDGET  # noqa: E402

ROW = re.compile(r"\s+(u_tile\d+)\s+(in|out)\s+\d+\s+(\S+)\s+\d+\s+(\S+)\s+\d+\s+\d+"
                 r"\s+(\S+)\s+(\S+)\s+\d+\s+(\S+)\s+(\S+)\s*$")


def load(folder):
    rows = {}
    for corner in ("slow", "typ", "fast"):
        path = folder / f"{corner}_func" / "report.txt"
        if not path.is_file():
            raise SystemExit(f"error: missing {path}")
        for line in path.read_text().splitlines():
            found = ROW.match(line)
            if found:
                tile, direction, setup, _, s_min, s_max, _, h_max = found.groups()
                rows[corner, tile, direction] = {"setup": float(setup), "s_min": float(s_min),
                                                 "s_max": float(s_max), "h_max": float(h_max)}
    if not rows:
        raise SystemExit(f"error: no interface table in {folder}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--built", type=Path, required=True, help="flat timing of a built run at sign-off")
    parser.add_argument("--built-grt", type=Path, required=True, help="the same run at global route")
    parser.add_argument("--trial-grt", type=Path, required=True, help="the trial at global route")
    args = parser.parse_args()
    built, built_grt, trial = load(args.built), load(args.built_grt), load(args.trial_grt)

    print(f"{'corner':<7}{'tile':<9}{'in hold max':>12}{'bound':>8}{'in setup min':>14}{'bound':>8}"
          f"{'in setup slack':>16}{'out setup max':>15}{'bound':>8}")
    for corner in ("fast", "typ", "slow"):
        for tile in sorted({key[1] for key in trial}):
            def predict(direction, figure):
                key = (corner, tile, direction)
                return trial[key][figure] + built[key][figure] - built_grt[key][figure]
            hold_bound = SKEW_BUDGET["in", "hold"][corner][1]
            setup_bound = SKEW_BUDGET["in", "setup"][corner][0]
            out_bound = SKEW_BUDGET["out", "setup"][corner][1]
            print(f"{corner:<7}{tile:<9}{predict('in', 'h_max'):>12.1f}{hold_bound:>8.1f}"
                  f"{predict('in', 's_min'):>14.1f}{setup_bound:>8.1f}{predict('in', 'setup'):>16.1f}"
                  f"{predict('out', 's_max'):>15.1f}{out_bound:>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
