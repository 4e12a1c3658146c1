#!/usr/bin/env python3
# =============================================================================
# reset_x.py: four-state reset simulation of a level in Icarus
# =============================================================================

# Netlist mode (the default) simulates a level's final netlist: for etc_top
# the top's netlist, then the tile's for the eight etc_tile instances. The
# cells are the kit's own Verilog models, read where they lie; an LVT or SLVT
# cell is a wrapper, written to --out, around its RVT model. A macro's model
# comes from --model. No model may hold an initial statement, so every
# register and latch starts at X. --rtl simulates the RTL file list of the
# level's design file instead, with the project's clock-gate and SRAM models.

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "etc_top":  {"design": "design.json",          "bench": "tests/reset_x/reset_x_top_tb.sv",  "top": "reset_x_top_tb"},
    "etc_tile": {"design": "designs/etc_tile.json", "bench": "tests/reset_x/reset_x_tile_tb.sv", "top": "reset_x_tile_tb"},
}
RTL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
SCENARIOS  = ["", "+access"]

# The kit's cell models: one RVT file per group, and the physical cells
KIT_CELLS  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOR     = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1", "tri"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def arguments():
    parser = argparse.ArgumentParser(description="Control outputs are 0 or 1 in every cycle after reset, all registers starting at X")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlist; for etc_top the top's, then the tile's")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro, e.g. tb/models/fakeram_256x128.sv")
    parser.add_argument("--cells", default=str(KIT_CELLS), help="folder of the kit's Verilog cell models")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL file list instead of netlists")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="with --rtl, simulate COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per scenario")
    parser.add_argument("--out", required=True, help="scratch folder, e.g. build/checks/reset_x/etc_top")
    return parser.parse_args()


def fail(message):
    print(f"error: {message}\nRESET_X FAIL")
    return 1


def resolve(path):
    path = Path(path)
    if path.is_absolute():
        return path
    return ROOT / path if (ROOT / path).exists() else path.resolve()


def code(text):
    """Verilog text without its comments."""
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


# -----------------------------------------------------------------------------
# RTL sources
# -----------------------------------------------------------------------------
def rtl_sources(args, level):
    design = json.loads((ROOT / level["design"]).read_text())
    files = list(design["files"])
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in files:
            raise SystemExit(fail(f"{original} is not an RTL file of {args.level}"))
        files[files.index(original)] = copy
    print(f"{args.level} RTL: {' '.join(files)}")
    return [resolve(path) for path in files + RTL_MODELS]


# -----------------------------------------------------------------------------
# Netlist sources
# -----------------------------------------------------------------------------
def read_modules(path):
    """Module name to its body, over one Verilog file."""
    text = code(Path(path).read_text())
    return {match[1]: match[2] for match in re.finditer(r"^\s*module\s+\\?(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M)}


def instances(body):
    """Master to instance count in one module body."""
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", body, re.M):
        if master not in KEYWORDS:
            masters[master] = masters.get(master, 0) + 1
    return masters


def kit_ports(header, body):
    """Ordered (direction, name) ports of a kit cell."""
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    return [(directions.get(name), name) for name in header]


def kit_models(folder):
    """The kit's model files and its cells' ordered ports."""
    files = []
    for group in KIT_GROUPS:
        found = sorted(Path(folder).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(fail(f"expected one {group} RVT model file under {folder}, found {len(found)}"))
        files += found
    empty = Path(folder) / "empty.v"
    if not empty.is_file():
        raise SystemExit(fail(f"{empty} is missing"))
    files.append(empty)
    cells = {}
    for path in files:
        text = code(path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            header = [name.strip() for name in (match[2] or "").split(",") if name.strip()]
            cells[match[1]] = kit_ports(header, match[3])
    return files, cells


def wrapper(name, base, ports):
    """An LVT or SLVT cell as its RVT model."""
    lines = [f"module {name} ({', '.join(port for _, port in ports)});"]
    lines += [f"  {direction} {port};" for direction, port in ports]
    lines.append(f"  {base} rvt ({', '.join(f'.{port}({port})' for _, port in ports)});")
    lines.append("endmodule")
    return "\n".join(lines)


def rename_instances(path, out):
    """The netlist itself, or a copy whose instances no longer share a net's name."""
    text = Path(path).read_text()
    nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    instance = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\S+)(\s*\()", re.M)
    clashes = {match[2] for match in instance.finditer(text) if match[2] in nets and match[1].split()[0] not in KEYWORDS}
    if not clashes:
        return Path(path).resolve(), 0
    # Instance names play no part in the simulation.
    text = instance.sub(lambda match: match[1] + (match[2] + "_instance" if match[2] in clashes else match[2]) + match[3], text)
    copy = out / f"renamed_{Path(path).name}"
    copy.write_text(text)
    return copy.resolve(), len(clashes)


def netlist_sources(args, out):
    if not args.netlist:
        raise SystemExit(fail("no --netlist given; the check runs on final netlists (--rtl for the RTL)"))
    for path in args.netlist + args.model:
        if not resolve(path).is_file():
            raise SystemExit(fail(f"{path} is missing"))
    print(f"{args.level} netlists: {' '.join(args.netlist)}")

    # Modules of the netlists and the macro models
    defined = {}
    for path in args.netlist:
        for name, body in read_modules(resolve(path)).items():
            if name in defined:
                raise SystemExit(fail(f"module {name} is defined in {defined[name][0]} and {path}"))
            defined[name] = (path, body)
    if args.level not in defined:
        raise SystemExit(fail(f"no module {args.level} in the netlists"))
    models = {}
    for path in args.model:
        for name in read_modules(resolve(path)):
            models[name] = path

    # Cells of the kit, and a wrapper for each LVT or SLVT cell in use
    kit_files, kit = kit_models(args.cells)
    used = {}
    for name, (_, body) in defined.items():
        for master, count in instances(body).items():
            used[master] = used.get(master, 0) + count
    wrappers, missing = [], []
    for master in sorted(used):
        if master in defined or master in models or master in kit:
            continue
        flavor = FLAVOR.match(master)
        base = f"{flavor[1]}_ASAP7_75t_R" if flavor else None
        if base in kit and all(direction for direction, _ in kit[base]):
            wrappers.append(wrapper(master, base, kit[base]))
        else:
            missing.append(master)
    if missing:
        raise SystemExit(fail(f"no model for {len(missing)} masters: {' '.join(missing[:20])}"))
    cells_file = out / "flavors.v"
    cells_file.write_text("// generated by scripts/reset_x.py: LVT and SLVT cells as their RVT models\n"
                          + "\n\n".join(wrappers) + "\n")

    # Every register and latch starts at X
    for path in kit_files + [resolve(path) for path in args.model + args.netlist]:
        if re.search(r"\binitial\b", code(Path(path).read_text())):
            raise SystemExit(fail(f"{path} holds an initial statement; every register must start at X"))

    def sequential(name):
        return sum(count * (sequential(master) if master in defined else bool(SEQUENTIAL.match(master)))
                   for master, count in instances(defined[name][1]).items())
    print(f"{args.level}: {sequential(args.level)} sequential cells over every instance, {len(wrappers)} LVT or SLVT"
          f" wrappers, {len(used)} masters; every register and latch starts at X")

    netlists = []
    for path in args.netlist:
        netlist, clashes = rename_instances(resolve(path), out)
        if clashes:
            print(f"{path}: {clashes} instances renamed, each named like a net")
        netlists.append(netlist)
    return kit_files + [cells_file] + [resolve(path) for path in args.model] + netlists


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    args = arguments()
    level = LEVELS[args.level]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.rtl and (args.netlist or args.model):
        return fail("--rtl takes no --netlist or --model")
    if args.replace and not args.rtl:
        return fail("--replace needs --rtl")

    sources = rtl_sources(args, level) if args.rtl else netlist_sources(args, out)
    sources.append(resolve(level["bench"]))
    for path in sources:
        if not path.is_file():
            return fail(f"{path} is missing")

    # Build
    start = time.monotonic()
    binary = out / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", level["top"], *map(str, sources)]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode:
        return fail(f"iverilog failed, see {out / 'build.log'}\n{build.stderr[-2000:]}")
    print(f"{args.level}: built in {time.monotonic() - start:.0f} s")

    # Both scenarios at once, each its own process
    runs = {}
    for scenario in SCENARIOS:
        name = scenario.lstrip("+") or "idle"
        log = open(out / f"{name}.log", "w")
        runs[name] = (subprocess.Popen(["vvp", "-n", str(binary), *([scenario] if scenario else [])],
                                       stdout=log, stderr=subprocess.STDOUT), log, time.monotonic())
    failures = 0
    for name, (process, log, began) in runs.items():
        try:
            process.wait(timeout=max(1, args.timeout - (time.monotonic() - began)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            log.write(f"time-out after {args.timeout} s\n")
        log.close()
        seconds = time.monotonic() - began
        text = (out / f"{name}.log").read_text()
        for line in text.splitlines():
            if line.startswith(("unknown:", "checked", "expected", "RESET_X", "time-out")):
                print(f"  {name}: {line}")
        if process.returncode or not re.search(rf"^RESET_X PASS {args.level} {name}$", text, re.M):
            failures += 1
            if "RESET_X" not in text:
                print(f"  {name}: no verdict (exit {process.returncode}), see {out / (name + '.log')}")
        print(f"  {name}: {seconds:.0f} s")

    print(f"RESET_X {'FAIL' if failures else 'PASS'} {args.level} {'RTL' if args.rtl else 'netlist'}"
          f" in {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
