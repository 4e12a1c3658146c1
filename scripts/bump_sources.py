#!/usr/bin/env python3
# =============================================================================
# bump_sources.py: static IR feed points of both levels
# =============================================================================

import argparse
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# The architecture, section Floorplan: the GPU's bump field
FIELD_PITCH  = 50.0
FIELD_FIRST  = {"VDD": 25.0, "VSS": 50.0}
PAD_SIZE     = 16.0
PAD_POINTS   = (-6.0, 0.0, 6.0)

# Layers of the field, of the top's straps over the tiles and of the tile pins
FIELD_LAYER  = "M9"
STRAP_LAYER  = "M7"
PIN_LAYER    = "M6"
NETS         = ("VDD", "VSS")

# The grid is drawn at the floorplan and kept by every later stage.
TOP_ODB      = "build/flow/etc_top/results/asap7/etc_top/base/2_floorplan.odb"
TILE_ODB     = "build/flow/etc_tile/results/asap7/etc_tile/base/6_final.odb"
TOP_FILE     = "signoff/etc_top.bumps.toml"
TILE_FILE    = "signoff/etc_tile.bumps.toml"

# Each net takes the column of copies whose landings give its largest drop
# inside the tile. North and south copies of a column land alike.
TILE_COPY    = {"VDD": "u_tile7", "VSS": "u_tile4"}

# -----------------------------------------------------------------------------
# Database dumps
# -----------------------------------------------------------------------------
TOP_DUMP = """
read_db {odb}
set block [ord::get_db_block]
puts "UNITS [$block getDefUnits]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia]}} {{
        if {{[[$box getTechLayer] getName] eq "{field}"}} {{
          puts "FIELD [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{ set via [$box getTechVia] }}
      if {{[[$via getBottomLayer] getName] ne "{pin}"}} continue
      if {{[[$via getTopLayer] getName] ne "{strap}"}} continue
      puts "LANDING [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach name {{{copies}}} {{
  set inst [$block findInst $name]
  if {{$inst eq "NULL"}} continue
  set box [$inst getBBox]
  puts "COPY $name [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
"""

TILE_DUMP = """
read_db {odb}
set block [ord::get_db_block]
puts "UNITS [$block getDefUnits]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach port [$block getBTerms] {{
  if {{[[$port getNet] getSigType] ni {{POWER GROUND}}}} continue
  foreach pin [$port getBPins] {{
    foreach box [$pin getBoxes] {{
      if {{[[$box getTechLayer] getName] ne "{pin}"}} continue
      puts "PIN [[$port getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""


def dump(odb, script):
    """Records of an OpenROAD session on one database: {kind: [fields]}."""
    if not Path(odb).is_file():
        raise ValueError(f"{odb}: missing")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", file.name],
                            capture_output=True, text=True, timeout=1200)
    Path(file.name).unlink()
    records = {}
    for line in result.stdout.splitlines():
        kind, *fields = line.split() or [""]
        if kind in ("UNITS", "DIE", "FIELD", "LANDING", "COPY", "PIN"):
            records.setdefault(kind, []).append(fields)
    if result.returncode or "DIE" not in records:
        raise ValueError(f"{odb}: openroad could not read it\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return records


def boxes(records, kind):
    """{net: [(x0, y0, x1, y1)]} in database units."""
    found = {net: [] for net in NETS}
    for net, *corners in records.get(kind, []):
        if net in found:
            found[net].append(tuple(map(int, corners)))
    return found


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# -----------------------------------------------------------------------------
# Top: three points along each strap under a pad
# -----------------------------------------------------------------------------
def field_points(records):
    """{net: [(x, y)]} in database units, and the count of bumps of each net."""
    units = int(records["UNITS"][0][0])
    die = tuple(map(int, records["DIE"][0]))
    straps = boxes(records, "FIELD")
    points, bumps = {}, {}
    for net in NETS:
        pitch = round(FIELD_PITCH * units)
        first = round(FIELD_FIRST[net] * units)
        half = round(PAD_SIZE * units / 2)
        columns = [x for x in range(first, die[2] + 1, pitch) if x >= die[0]]
        rows = [y for y in range(first, die[3] + 1, pitch) if y >= die[1]]
        points[net], bumps[net] = [], 0
        for column in columns:
            under = sorted({(box[0] + box[2]) // 2 for box in straps[net] if column - half <= (box[0] + box[2]) // 2 <= column + half})
            if not under:
                raise ValueError(f"no {FIELD_LAYER} strap of {net} lies under the pads at x = {column / units:g} um")
            for row in rows:
                bumps[net] += 1
                for x in under:
                    for shift in PAD_POINTS:
                        y = row + round(shift * units)
                        if any(inside(x, y, box) for box in straps[net]):
                            points[net].append((x, y))
    return points, bumps


# -----------------------------------------------------------------------------
# Tile: where the top's M7 straps land on one copy's M6 pins
# -----------------------------------------------------------------------------
def local(x, y, orient, box):
    """A point of the top in the coordinates of a copy placed in box."""
    if orient == "R0":
        return x - box[0], y - box[1]
    if orient == "MX":
        return x - box[0], box[3] - y
    if orient == "MY":
        return box[2] - x, y - box[1]
    if orient == "R180":
        return box[2] - x, box[3] - y
    raise ValueError(f"the copy's orientation {orient} is not one that the tile takes")


def placement(top, tile, copy):
    """Orientation and box of one copy in the top."""
    found = {name: fields for name, *fields in top.get("COPY", [])}
    if copy not in found:
        raise ValueError(f"the top has no instance {copy}")
    master, orient, *corners = found[copy]
    box = tuple(map(int, corners))
    die = tuple(map(int, tile["DIE"][0]))
    if master != "etc_tile" or (box[2] - box[0], box[3] - box[1]) != (die[2] - die[0], die[3] - die[1]):
        raise ValueError(f"{copy} is a {master} of {box[2] - box[0]} x {box[3] - box[1]}, not the tile's die of {die[2]} x {die[3]}")
    return orient, box


def landing_points(top, tile, copies):
    """{net: [(x, y)]} in the tile's database units, each net from its own copy."""
    if top["UNITS"] != tile["UNITS"]:
        raise ValueError("the top and the tile have different database units")
    landings, pins = boxes(top, "LANDING"), boxes(tile, "PIN")
    points = {}
    for net in NETS:
        orient, box = placement(top, tile, copies[net])
        centres = (local((via[0] + via[2]) // 2, (via[1] + via[3]) // 2, orient, box) for via in landings[net])
        points[net] = sorted({point for point in centres if any(inside(*point, pin) for pin in pins[net])})
        if not points[net]:
            raise ValueError(f"no {STRAP_LAYER} strap of {net} lands on a {PIN_LAYER} pin of {copies[net]}")
    return points


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------
def micron(value, units):
    return repr(round(value / units, 3))


def sources(points, layer, units):
    lines = ["[power]"]
    for net in NETS:
        entries = [f'["{layer}", {micron(x, units)}, {micron(y, units)}]' for x, y in points[net]]
        lines.append(f"sources.{net} = [")
        lines += ["  " + ", ".join(entries[index:index + 3]) + "," for index in range(0, len(entries), 3)]
        lines.append("]")
    return lines


def top_text(args, records):
    units = int(records["UNITS"][0][0])
    die = tuple(map(int, records["DIE"][0]))
    points, bumps = field_points(records)
    counts = "; ".join(f"{net} {bumps[net]} bumps, {len(points[net])} points" for net in NETS)
    lines = [
        f"# generated by scripts/bump_sources.py from {args.top_odb}",
        f"# die {micron(die[2] - die[0], units)} x {micron(die[3] - die[1], units)} um",
        f"# {counts}",
        "# Every bump whose centre lies on the die feeds each M9 strap of its net",
        "# under its 16 um pad at three points 6 um apart, where the strap runs.",
    ]
    return "\n".join(lines + sources(points, FIELD_LAYER, units)) + "\n"


def tile_text(args, top, tile):
    units = int(tile["UNITS"][0][0])
    points = landing_points(top, tile, args.copy)
    copies = []
    for net in NETS:
        orient, box = placement(top, tile, args.copy[net])
        copies.append(f"{net} {len(points[net])} points from {args.copy[net]}, {orient} at "
                      f"({micron(box[0], units)}, {micron(box[1], units)}) um")
    lines = [
        f"# generated by scripts/bump_sources.py from {args.top_odb} and {args.tile_odb}",
        f"# {'; '.join(copies)}",
        "# Each point is a via of the top's M7 strap onto an M6 pin of its net, in",
        "# the tile's coordinates.",
    ]
    return "\n".join(lines + sources(points, PIN_LAYER, units)) + "\n"


# -----------------------------------------------------------------------------
# Checking
# -----------------------------------------------------------------------------
SHOWN = 5


def header(text):
    """The comment lines above the table."""
    lines = text.splitlines()
    return lines[:lines.index("[power]")] if "[power]" in lines else lines


def compare(path, fresh, wires, layer, units):
    """Differences of a committed file from a fresh generation, as error lines."""
    if not Path(path).is_file():
        return [f"{path}: missing"]
    text = Path(path).read_text()
    if text == fresh:
        return []
    errors = []
    for old, new in zip(header(text), header(fresh)):
        if old != new:
            errors.append(f"{path}: '{old}' where a fresh generation has '{new}'")
    try:
        committed = tomllib.loads(text).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        return errors + [f"{path}: {error}"]
    generated = tomllib.loads(fresh)["power"]["sources"]
    for net in NETS:
        old = [tuple(point) for point in committed.get(net, [])]
        new = [tuple(point) for point in generated[net]]
        if old != new and sorted(old) == sorted(new):
            errors.append(f"{path}: the {net} points are in another order")
        strays = [point for point in old if point not in new]
        for point in strays[:SHOWN]:
            x, y = (round(value * units) for value in point[1:])
            on = point[0] == layer and any(inside(x, y, box) for box in wires[net])
            where = "lies on a wire of its net but is not generated" if on else f"lies on no {layer} wire of {net}"
            errors.append(f"{path}: {net} point {list(point)} {where}")
        if len(strays) > SHOWN:
            errors.append(f"{path}: {len(strays) - SHOWN} more {net} points are not generated")
        if missing := [list(point) for point in new if point not in old]:
            errors.append(f"{path}: {len(missing)} {net} points of a fresh generation are missing, the first {missing[0]}")
    return errors or [f"{path}: differs from a fresh generation in its text"]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def arguments():
    parser = argparse.ArgumentParser(description="feed points of the bump field for the top, and of the top's straps for the tile")
    parser.add_argument("--top-odb", default=TOP_ODB, help="etc_top database with its power grid")
    parser.add_argument("--tile-odb", default=TILE_ODB, help="etc_tile database with its supply pins")
    parser.add_argument("--copy", action="append", default=[], metavar="NET=INSTANCE",
                        help="tile copy whose landings feed NET in the tile's file")
    parser.add_argument("--top-file", default=TOP_FILE)
    parser.add_argument("--tile-file", default=TILE_FILE)
    parser.add_argument("--check", action="store_true", help="compare the files with a fresh generation, and write nothing")
    return parser.parse_args()


def main():
    args = arguments()
    args.copy = TILE_COPY | dict(entry.split("=", 1) for entry in args.copy)
    try:
        top = dump(args.top_odb, TOP_DUMP.format(odb=Path(args.top_odb).resolve(), field=FIELD_LAYER,
                                                 pin=PIN_LAYER, strap=STRAP_LAYER,
                                                 copies=" ".join(args.copy.values())))
        tile = dump(args.tile_odb, TILE_DUMP.format(odb=Path(args.tile_odb).resolve(), pin=PIN_LAYER))
        fresh = {args.top_file: top_text(args, top), args.tile_file: tile_text(args, top, tile)}
    except ValueError as error:
        print(f"error: {error}\nBUMPS FAIL")
        return 1

    if not args.check:
        for path, text in fresh.items():
            Path(path).write_text(text)
            print(f"wrote {path}: {header(text)[1][2:]}")
        return 0

    units = int(top["UNITS"][0][0])
    errors = compare(args.top_file, fresh[args.top_file], boxes(top, "FIELD"), FIELD_LAYER, units)
    errors += compare(args.tile_file, fresh[args.tile_file], boxes(tile, "PIN"), PIN_LAYER, units)
    for error in errors:
        print(f"error: {error}")
    print(f"BUMPS {'FAIL' if errors else 'PASS'} {args.top_file} {args.tile_file}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
