#!/usr/bin/env python3
# =============================================================================
# worst_paths.py: worst timing path of each signoff report
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}
NEXT_COUNT = 10

START = re.compile(r"^Startpoint: (\S+)")
END   = re.compile(r"^Endpoint: (\S+)")
TYPE  = re.compile(r"^Path Type: (\w+)")
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
POINT = re.compile(r"^[\s\d.-]+[\^v] (\S+) \(")
ARRIVAL = re.compile(r"^\s*-?\d+\.\d+\s+data arrival time\s*$")


class ReportError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(
        description="Worst path of each mode, corner and side in signoff's timing reports")
    parser.add_argument("timing", type=Path, help="signoff's timing folder, holding MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--out", type=Path, help="file to write; standard output when left out")
    parser.add_argument("--next", type=int, default=NEXT_COUNT, help="next worst endpoints listed after each path")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Report parsing
# -----------------------------------------------------------------------------
# A path runs from its Startpoint line to its slack line. Every line of the
# report outside a path must be blank, so that no path goes unread.
def parse_report(path, side):
    lines = path.read_text().splitlines()
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        match = START.match(line)
        if match:
            if current is not None:
                raise ReportError(f"{path}:{current['line']}: path from {current['start']} has no slack line")
            current = {"line": number, "start": match.group(1), "end": None, "type": None,
                       "group": None, "pin": None, "last_point": None, "text": [line]}
            continue
        if current is None:
            if line.strip():
                raise ReportError(f"{path}:{number}: line outside a path: {line.strip()}")
            continue
        current["text"].append(line)
        for pattern, key in ((END, "end"), (TYPE, "type"), (GROUP, "group")):
            match = pattern.match(line)
            if match and current[key] is None:
                current[key] = match.group(1)
        # A macro endpoint names only the instance, so the list names the
        # pin, which is the last point before the first data arrival time.
        match = POINT.match(line)
        if match:
            current["last_point"] = match.group(1)
        if ARRIVAL.match(line) and current["pin"] is None:
            current["pin"] = current["last_point"]
        match = SLACK.match(line)
        if match:
            if current["end"] is None or current["type"] is None or current["pin"] is None:
                raise ReportError(f"{path}:{current['line']}: path without Endpoint, Path Type or data arrival line")
            if current["type"] != SIDES[side]:
                raise ReportError(f"{path}:{current['line']}: Path Type {current['type']} in a {side} report")
            slack = float(match.group(1))
            if (slack < 0) != (match.group(2) == "VIOLATED"):
                raise ReportError(f"{path}:{number}: slack {match.group(1)} marked {match.group(2)}")
            current["slack"] = slack
            paths.append(current)
            current = None
        elif "slack" in line:
            raise ReportError(f"{path}:{number}: slack line not read: {line.strip()}")
    if current is not None:
        raise ReportError(f"{path}:{current['line']}: path from {current['start']} has no slack line")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def ps(slack_ns):
    return f"{slack_ns * 1000:+.1f} ps"


def summary(mode, corner, side, paths, count):
    ranked = sorted(paths, key=lambda item: item["slack"])
    worst = ranked[0]
    groups = sorted({item["group"] or "none" for item in paths})
    text = [f"=== {mode} {corner} {side}: worst {ps(worst['slack'])}, "
            f"{len(paths)} paths read, groups {', '.join(groups)}"]
    text += worst["text"]
    seen = {worst["pin"]}
    following = []
    for item in ranked[1:]:
        if item["pin"] in seen:
            continue
        seen.add(item["pin"])
        following.append(f"{item['pin']} {ps(item['slack'])}")
        if len(following) == count:
            break
    text.append("next: " + ("; ".join(following) if following else "none in the report"))
    text.append("")
    return text, worst


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = arguments()
    timing = args.timing
    if not timing.is_dir():
        print(f"error: {timing}: no timing folder", file=sys.stderr)
        return 1

    scenes = sorted((scene.parent.name, scene.name) for scene in timing.glob("*/*") if scene.is_dir())
    if not scenes:
        print(f"error: {timing}: no MODE/CORNER folder", file=sys.stderr)
        return 1

    output = [f"# Generated by scripts/worst_paths.py from {timing}: the worst path of each "
              f"mode, corner and side by slack, then the next {args.next} endpoint pins. Each "
              f"report holds the worst paths of each path group only. Times in ns, slack in ps.",
              ""]
    table = []
    try:
        for mode, corner in scenes:
            for side in SIDES:
                report = timing / mode / corner / f"{side}.rpt"
                if not report.is_file():
                    raise ReportError(f"{report}: missing")
                paths = parse_report(report, side)
                text, worst = summary(mode, corner, side, paths, args.next)
                output += text
                table.append(f"{mode:6s} {corner:3s} {side:5s} {ps(worst['slack']):>10s}  {worst['pin']}")
    except (ReportError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(output).rstrip("\n") + "\n")
        print(f"wrote {args.out}")
    else:
        print("\n".join(output))
    for line in table:
        print(line, file=sys.stderr if not args.out else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
