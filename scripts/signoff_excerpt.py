#!/usr/bin/env python3
# =============================================================================
# signoff_excerpt.py: each level's sign-off verdict and checks, for a record
# =============================================================================

"""Prints, for each level named, the verdict, every check with its items
passed and its notes, and the figures, from build/signoff/NAME/report.json
as signoff wrote it. A missing or unreadable report is an error."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build/signoff"))
    parser.add_argument("--title", required=True, help="first line of the excerpt, after '# '")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    print(f"# {args.title}")
    print("# written by scripts/signoff_excerpt.py from build/signoff/NAME/report.json")
    for level in args.levels:
        path = args.build / level / "report.json"
        try:
            report = json.loads(path.read_text())
            verdict = report["verdict"]
            checks = report["checks"]
        except (OSError, ValueError, KeyError) as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            return 1
        print()
        print(f"## {level}: SIGNOFF {verdict.upper()}")
        for name, check in checks.items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            print(f"{check['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed, "
                  f"{check.get('seconds', 0):.0f} s")
            for note in check.get("notes", []):
                print(f"        note: {note}")
        figures = report.get("figures", {})
        print("figures: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
