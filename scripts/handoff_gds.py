#!/usr/bin/env python3
# =============================================================================
# handoff_gds.py: read-back of the block's GDS against its databases
# =============================================================================

"""Usage:
    handoff_gds.py --gds G --top-facts T --tile-facts F --report R

Reads the GDS with KLayout and holds it to the facts that handoff_gds_db.tcl
wrote from the routed databases of both levels: the top cell's name, the
cells placed in etc_top and in etc_tile with their counts (instance masters
and vias), and the layers drawn. Cells without shapes are allowed only where
the flow's GDS_ALLOW_EMPTY allows them. Every fault is a FAIL line, and any
fault, or an input that can't be read, gives exit code 1."""

import argparse
import collections
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    sys.exit(f"error: no KLayout Python module ({error}); run with $PYTHON_EXE")

TOP = "etc_top"
TILE = "etc_tile"


class Report:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.faults = 0

    def say(self, text):
        print(text)
        self.handle.write(text + "\n")

    def fault(self, text):
        self.say(f"FAIL {text}")
        self.faults += 1


def read_facts(path):
    if not os.path.isfile(path):
        sys.exit(f"error: missing {path}")
    facts = {"block": None, "master": {}, "via": {}, "layer": {}, "pin_layer": set(),
             "placement_blockage": set(), "allow_empty": None, "layer_map": None, "gds_file": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in ("master", "via", "layer") and len(words) == 3:
                facts[kind][words[1]] = int(words[2])
            elif kind == "pin_layer" and len(words) == 2:
                facts[kind].add(words[1])
            elif kind == "placement_blockage" and len(words) == 5:
                facts[kind].add(tuple(round(float(word), 3) for word in words[1:]))
            elif kind == "gds_file" and len(words) == 2:
                facts[kind].append(words[1])
            elif kind in ("block", "allow_empty", "layer_map") and len(words) == 2:
                facts[kind] = words[1]
            else:
                sys.exit(f"error: {path}:{number}: unread line: {line.rstrip()}")
    if facts["block"] is None:
        sys.exit(f"error: {path} names no block")
    return facts


def read_layer_map(path):
    """LEF/DEF layer name to (layer, datatype), as the flow's stream-out maps them."""
    if not path or not os.path.isfile(path):
        sys.exit(f"error: missing layer map {path}")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"error: {path} holds no LEF/DEF layer map")
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        sys.exit(f"error: unread LEF/DEF layer map in {path}")
    return mapping


def placed(layout, cell):
    """Cell name to the number of its placements in cell, arrays counted in full."""
    counts = collections.Counter()
    for inst in cell.each_inst():
        size = inst.na * inst.nb if inst.is_regular_array() else 1
        counts[layout.cell(inst.cell_index).name] += size
    return counts


def expected(facts):
    """Cell name to count: the masters, and the vias that the stream-out names VIA_<via>."""
    counts = collections.Counter(facts["master"])
    for via, count in facts["via"].items():
        counts[f"VIA_{via}"] += count
    return counts


def compare(report, level, found, wanted):
    missing = sorted(name for name in wanted if name not in found)
    extra = sorted(name for name in found if name not in wanted)
    differ = sorted(name for name in wanted if name in found and found[name] != wanted[name])
    for name in missing:
        report.fault(f"{level}: {name} is placed {wanted[name]} times in the database and missing from the GDS")
    for name in extra:
        report.fault(f"{level}: {name} is placed {found[name]} times in the GDS and not in the database")
    for name in differ:
        report.fault(f"{level}: {name} is placed {found[name]} times in the GDS, {wanted[name]} in the database")
    masters = sum(1 for name in wanted if not name.startswith("VIA_"))
    report.say(f"{level}: {len(wanted)} cells placed in the database ({masters} masters, "
               f"{len(wanted) - masters} vias), {len(found)} in the GDS, "
               f"{sum(found.values())} placements in the GDS")


def gds_layers(path):
    layout = kdb.Layout()
    layout.read(path)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-facts", required=True)
    parser.add_argument("--tile-facts", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    top_facts = read_facts(arguments.top_facts)
    tile_facts = read_facts(arguments.tile_facts)
    if not os.path.isfile(arguments.gds):
        sys.exit(f"error: missing {arguments.gds}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    report = Report(arguments.report)

    layout = kdb.Layout()
    layout.read(arguments.gds)
    report.say(f"GDS {arguments.gds}: {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
               f"database unit {layout.dbu} um")

    # -------------------------------------------------------------------------
    # Top cell
    # -------------------------------------------------------------------------
    tops = sorted(cell.name for cell in layout.top_cells())
    if top_facts["block"] != TOP or tile_facts["block"] != TILE:
        report.fault(f"the databases hold {top_facts['block']} and {tile_facts['block']}, not {TOP} and {TILE}")
    if tops != [TOP]:
        report.fault(f"top cells {' '.join(tops[:8])}{' ...' if len(tops) > 8 else ''} ({len(tops)}), not {TOP} alone")
    top = layout.cell(TOP)
    if top is None:
        report.fault(f"no cell {TOP}")
        report.say(f"gds: {report.faults} faults")
        sys.exit(1)
    report.say(f"top cell {TOP}: {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")

    # -------------------------------------------------------------------------
    # Placements at each level
    # -------------------------------------------------------------------------
    compare(report, TOP, placed(layout, top), expected(top_facts))
    tile = layout.cell(TILE)
    if tile is None:
        report.fault(f"no cell {TILE}")
    else:
        report.say(f"tile cell {TILE}: {tile.bbox().width() * layout.dbu:.3f} x {tile.bbox().height() * layout.dbu:.3f} um")
        compare(report, TILE, placed(layout, tile), expected(tile_facts))

    # -------------------------------------------------------------------------
    # Cells without shapes
    # -------------------------------------------------------------------------
    allowed = top_facts["allow_empty"]
    top_placed = placed(layout, top)
    for cell in layout.each_cell():
        if not cell.bbox().empty():
            continue
        if allowed and re.fullmatch(allowed, cell.name):
            report.say(f"empty cell {cell.name}, placed {top_placed.get(cell.name, 0)} times in {TOP}: "
                       f"allowed by the flow's GDS_ALLOW_EMPTY ({allowed})")
        else:
            report.fault(f"empty cell {cell.name}")

    # -------------------------------------------------------------------------
    # Layers
    # -------------------------------------------------------------------------
    mapping = read_layer_map(top_facts["layer_map"])
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            shapes[(info.layer, info.datatype)] += cell.shapes(index).size()
    present = {key for key, count in shapes.items() if count}

    required = {}
    for facts in (top_facts, tile_facts):
        for name in facts["layer"]:
            required[name] = mapping.get(name)
        for name in facts["pin_layer"]:
            required[f"{name}.PIN"] = mapping.get(f"{name}.PIN")
    known = set(mapping.values())
    for path in top_facts["gds_file"]:
        if not os.path.isfile(path):
            report.fault(f"missing {path}, a GDS that the flow merges")
            continue
        known |= gds_layers(path)

    for name, key in sorted(required.items()):
        if key is None:
            report.fault(f"layer {name} of the databases has no GDS layer in {top_facts['layer_map']}")
        elif key not in present:
            report.fault(f"layer {name} ({key[0]}/{key[1]}) is drawn in the databases and has no shape in the GDS")
    # The stream-out writes the database's placement blockages on a layer of
    # its own, which the layer map leaves unnumbered. Such a layer is named,
    # not failed; any other unknown layer is a fault.
    for key in sorted(present - known):
        boxes = set()
        for cell in layout.each_cell():
            for shape in cell.shapes(layout.find_layer(*key)).each():
                box = shape.bbox()
                boxes.add(tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top)))
        if boxes and boxes == top_facts["placement_blockage"]:
            report.say(f"layer {key[0]}/{key[1]} is in neither the flow's layer map nor a GDS that the flow "
                       f"merges: it holds the {len(boxes)} placement blockages of {TOP}'s database, which the "
                       f"stream-out writes as PLACEMENT_BLK")
        else:
            report.fault(f"layer {key[0]}/{key[1]} is in the GDS and neither in the flow's layer map "
                         f"nor in a GDS that the flow merges")

    names = {value: name for name, value in mapping.items()}
    report.say(f"layers with shapes, {len(present)}, as layer/datatype (name) and shapes in cell definitions:")
    for key in sorted(present):
        label = f" ({names[key]})" if key in names else ""
        report.say(f"  {key[0]}/{key[1]}{label} {shapes[key]}")
    report.say(f"layers drawn in the databases, {len(required)}: {' '.join(sorted(required))}")

    if report.faults:
        report.say(f"gds: {report.faults} faults")
        sys.exit(1)
    report.say("gds: pass")


if __name__ == "__main__":
    main()
