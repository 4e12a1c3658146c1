#!/usr/bin/env python3
# =============================================================================
# handoff_views.py: copies the hand-off views and writes MANIFEST.txt
# =============================================================================

"""Usage:
    handoff_views.py copy     --flow F --signoff S --sdc C --out O [--variant V]
    handoff_views.py manifest --flow F --signoff S --sdc C --out O [--variant V]

copy takes the GDS, the netlists, the parasitics and the constraints from the
flow's results and signoff's outputs. manifest lists every view with its
size, its SHA-256 and its source, and fails on a view that is missing or
empty. The LEF and Liberty views are written by handoff_abstract.tcl."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
LEVELS = ["etc_top", "etc_tile"]


def views(flow, signoff, variant):
    """(view, source, copied) for every view, in the order of the manifest."""
    top_results = f"{flow}/etc_top/results/asap7/etc_top/{variant}"
    table = [
        ("etc_top.gds", f"{top_results}/6_final.gds", True),
        ("etc_top.lef", f"write_abstract_lef of {signoff}/etc_top/layout/final.odb", False),
    ]
    for corner in CORNERS:
        table.append((f"etc_top_{corner}.lib",
                      f"write_timing_model of {signoff}/etc_top/layout/final.odb "
                      f"with {signoff}/etc_top/parasitics/{corner}.spef", False))
    for level in LEVELS:
        table.append((f"{level}.v", f"{signoff}/{level}/layout/final.v", True))
    for level in LEVELS:
        for corner in CORNERS:
            table.append((f"{level}_{corner}.spef", f"{signoff}/{level}/parasitics/{corner}.spef", True))
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                table.append((f"{level}_{mode}_{corner}.sdc",
                              f"{signoff}/{level}/timing/{mode}/{corner}/effective.sdc", True))
    return table


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def referenced(path):
    """An SDC's text without its reference pins."""
    with open(path) as handle:
        return re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", handle.read())


def verdict(signoff, level):
    """The verdict of the level's last sign-off run, as report.json gives it."""
    path = f"{signoff}/{level}/report.json"
    try:
        with open(path) as handle:
            return json.load(handle)["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"error: no verdict in {path}: {error}")


def check_build(flow, signoff, variant):
    """Signoff's export of each level must have read the flow's database that
    the views come from, and that database must be no newer than the export."""
    for level, level_variant in (("etc_top", variant), ("etc_tile", "base")):
        database = f"{flow}/{level}/results/asap7/{level}/{level_variant}/6_final.odb"
        script = f"{signoff}/{level}/layout/export.tcl"
        exported = f"{signoff}/{level}/layout/final.odb"
        for path in (database, script, exported):
            if not os.path.isfile(path):
                sys.exit(f"error: missing {path}")
        with open(script) as handle:
            found = re.search(r'^set ::so::odb "([^"]*)"', handle.read(), re.M)
        if not found:
            sys.exit(f"error: {script} names no database")
        if os.path.realpath(found.group(1)) != os.path.realpath(database):
            sys.exit(f"error: signoff exported {found.group(1)}, not {database}")
        if os.path.getmtime(database) > os.path.getmtime(exported):
            sys.exit(f"error: {database} is newer than signoff's export {exported}")


def copy(arguments):
    check_build(arguments.flow, arguments.signoff, arguments.variant)
    for view, source, copied in views(arguments.flow, arguments.signoff, arguments.variant):
        if not copied:
            continue
        if not os.path.isfile(source):
            sys.exit(f"error: missing {source}")
        shutil.copyfile(source, os.path.join(arguments.out, view))
        print(f"copied {source} to {arguments.out}/{view}")


def manifest(arguments):
    rows = []
    for view, source, _ in views(arguments.flow, arguments.signoff, arguments.variant):
        path = os.path.join(arguments.out, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"error: missing or empty view {path}")
        rows.append((view, str(os.path.getsize(path)), sha256(path), source))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    widths = [max(len(row[column]) for row in rows + [("View", "Bytes", "SHA-256", "Source")])
              for column in range(4)]
    lines = [
        "Sarcolite-ETC hand-off views of etc_top",
        "",
        f"Written {datetime.datetime.now().astimezone().strftime('%Y-%m-%d %H:%M %Z')} "
        f"by make handoff (scripts/handoff.mk) at checkout {commit}.",
        f"Flow results: {arguments.flow}, variant {arguments.variant} of etc_top.",
        f"Sign-off outputs: {arguments.signoff}.",
    ]
    for level in LEVELS:
        lines.append(f"Sign-off verdict of {level}: {verdict(arguments.signoff, level)} "
                     f"({arguments.signoff}/{level}/report.json).")
    lines += [
        "",
        "The SDC views are the constraints as signoff held them for each mode and",
        "corner. The Liberty views are written one corner a session from the",
        "kit's Liberty and the tile's view of that corner. Their constraints are",
        f"{arguments.sdc} in func mode with scan_en free, clocks propagated and",
        "ETC_ABSTRACT set, so that no port has a driving cell.",
    ]
    for level in LEVELS:
        if all(len({referenced(os.path.join(arguments.out, f"{level}_{mode}_{corner}.sdc")) for corner in CORNERS}) == 1
               for mode in MODES):
            lines.append(f"The SDC views of {level} differ between corners only in the register that "
                         f"each port budget is referenced to.")
    hashes = {row[0]: row[2] for row in rows}
    for level in LEVELS:
        if len({hashes[f"{level}_{corner}.spef"] for corner in CORNERS}) == 1:
            lines.append(f"The three SPEF views of {level} are equal: signoff extracts one set of parasitics.")
    lines += ["", "The table lists each view with its size, its SHA-256 and its source.", ""]
    header = ("View", "Bytes", "SHA-256", "Source")
    for row in [header] + rows:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]),
                                row[2].ljust(widths[2]), row[3]]).rstrip())
    lines += ["", "The folder work/ holds the logs and reports of the build and its checks."]
    with open(os.path.join(arguments.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"written {arguments.out}/MANIFEST.txt, {len(rows)} views")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["copy", "manifest"])
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="base")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    {"copy": copy, "manifest": manifest}[arguments.action](arguments)


if __name__ == "__main__":
    main()
