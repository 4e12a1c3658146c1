#!/usr/bin/env python3
# =============================================================================
# drop_reset.py: a copy of a netlist with one register's reset removed
# =============================================================================

# The reset tree runs from the reset port through buffers, inverters and the
# D, RESETN and SETN pins of registers; each of its nets has a value out of
# reset (the port at 1). The copy adds a copy of the named register's data
# cone, back to the registers, the ports and the reset tree, and drives the
# register's D from it. Each pin of the copied cone on the reset tree is tied
# to its net's value out of reset, so the register loads what it would load
# after reset in every cycle and never clears; every other register keeps its
# reset. Cell pins and functions come from the kit's RVT Liberty at TT, read
# where it lies; LVT and SLVT cells share them.

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

NLDM       = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
THROUGH    = ("D", "RESETN", "SETN")
CONE_LIMIT = 5000


def arguments():
    parser = argparse.ArgumentParser(description="Tie off one register's reset in a copy of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--module", required=True, help="module that holds the register, e.g. etc_tile")
    parser.add_argument("--register", required=True, help="RTL name of the register, e.g. u_sched.buffer_full")
    parser.add_argument("--reset", required=True, help="reset port of the module, e.g. rst_n")
    return parser.parse_args()


def stop(message):
    sys.exit(f"error: {message}")


# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------
def read_cells():
    """Cell base name (without its threshold suffix) to (inputs, outputs, functions)."""
    libs = [path for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
            for path in sorted(NLDM.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))]
    if len(libs) != 5:
        stop(f"expected 5 RVT TT Liberty files under {NLDM}, found {len(libs)}")
    cells = {}
    for path in libs:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                if match := re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", line):
                    cell = cells.setdefault(match[1], ({}, {}))
                    pin = None
                elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    pin = match[1]
                elif re.match(r"\s*pg_pin\s*\(", line):
                    pin = None
                elif cell is not None and pin and (match := re.match(r"\s*direction\s*:\s*(\w+)", line)):
                    cell[0][pin] = match[1]
                elif cell is not None and pin and (match := re.match(r"\s*function\s*:\s*\"(.*)\"", line)):
                    cell[1][pin] = match[1]
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m[1] if m[1] in ("not", "and", "or") else str(values[m[1]]), expression))


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_instances(text, module):
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(.*?^\s*endmodule", text, re.S | re.M)
    if not match:
        stop(f"no module {module}")
    instances = {}
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", match[0], re.S | re.M):
        if found[1] in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found[3])}
        instances[found[2]] = (found[1], pins, match.start() + found.start(3), match.start() + found.end(3))
    return instances


def constant(net, value, tied):
    """The value of a net out of reset: a constant, a tie cell's or the reset tree's."""
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    return tied.get(net, value.get(net))


def base(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def main():
    args = arguments()
    if not Path(args.netlist).is_file():
        stop(f"{args.netlist} is missing")
    text = Path(args.netlist).read_text()
    cells = read_cells()
    instances = read_instances(text, args.module)

    drivers, loads, tied = {}, {}, {}
    for name, (master, pins, _, _) in instances.items():
        directions, functions = cells.get(base(master), ({}, {}))
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = name
                if functions.get(pin) in ("0", "1"):
                    tied[net] = int(functions[pin])
            else:
                loads.setdefault(net, []).append((name, pin))

    # Reset tree: the port, then buffers, inverters and registers, each net
    # with its value out of reset
    value = {args.reset: 1}
    frontier = [args.reset]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins, _, _ = instances[name]
            directions, functions = cells.get(base(master), ({}, {}))
            inputs = [p for p, d in directions.items() if d == "input"]
            outputs = [p for p, d in directions.items() if d == "output" and pins.get(p)]
            if SEQUENTIAL.match(master) and pin in THROUGH:
                data = constant(pins.get("D"), value, tied)
                results = {out: data ^ out.endswith("N") for out in outputs} if data is not None else {}
            elif len(inputs) == 1 and all(out in functions for out in outputs):
                results = {out: int(evaluate(functions[out], {pin: value[net]})) for out in outputs}
            else:
                continue
            for out, result in results.items():
                if pins[out] not in value:
                    value[pins[out]] = result
                    frontier.append(pins[out])

    # The register
    targets = [name for name, (master, _, _, _) in instances.items()
               if SEQUENTIAL.match(master) and name.lstrip("\\").split("$")[0] == args.register]
    if len(targets) != 1:
        stop(f"{len(targets)} registers named {args.register} in {args.module}")
    target = targets[0]
    data = instances[target][1].get("D")
    if not data or data in value or drivers.get(data) is None:
        stop(f"{target} has no D pin driven by a gate")

    # Its data cone: every gate back to the registers, the ports and the
    # reset tree
    cone, order, frontier = set(), [], [data]
    while frontier:
        net = frontier.pop()
        name = drivers.get(net)
        if name is None or name in cone or net in value or SEQUENTIAL.match(instances[name][0]):
            continue
        if len(cone) == CONE_LIMIT:
            stop(f"the data cone of {target} exceeds {CONE_LIMIT} gates")
        cone.add(name)
        order.append(name)
        master, pins, _, _ = instances[name]
        directions = cells[base(master)][0]
        frontier += [pins[pin] for pin, direction in directions.items() if direction == "input" and pins.get(pin)]

    # A copy of the cone drives the register's D, each of its pins on the
    # reset tree tied to that net's value out of reset
    renamed = {}
    for index, name in enumerate(order):
        master, pins, _, _ = instances[name]
        for pin, direction in cells[base(master)][0].items():
            if direction == "output" and pins.get(pin):
                renamed[pins[pin]] = f"noreset_n{len(renamed)}"
    lines, ties = [f"  // {Path(__file__).name}: the data cone of {args.register} without its reset"], []
    lines += [f"  wire {net};" for net in renamed.values()]
    for index, name in enumerate(order):
        master, pins, _, _ = instances[name]
        connections = []
        for pin, net in pins.items():
            if net in value and cells[base(master)][0].get(pin) == "input":
                connections.append(f".{pin}(1'b{value[net]})")
                ties.append(f"{name} ({master}) pin {pin} = 1'b{value[net]} for {net}")
            else:
                net = renamed.get(net, net)
                connections.append(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})")
        lines.append(f"  {master} noreset_g{index} ({', '.join(connections)});")
    if not ties:
        stop(f"no pin of the reset tree in the data cone of {target}")

    master, pins, start, end = instances[target]
    body, count = re.subn(rf"\.D\s*\(\s*{re.escape(data)}\s*\)", f".D({renamed[data]})", text[start:end])
    if count != 1:
        stop(f"pin D of {target} not found once")
    line = text.rfind("\n", 0, start) + 1
    text = text[:line] + "\n".join(lines) + "\n" + text[line:start] + body + text[end:]
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"{args.register}: {target} takes D from a copy of its data cone, {len(order)} gates, with {len(ties)} reset pins tied")
    for tie in ties:
        print(f"  {tie}")


if __name__ == "__main__":
    main()
