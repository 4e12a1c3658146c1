#!/usr/bin/env python3
# =============================================================================
# delete_cell.py: a GDS copy with one cell deleted
# =============================================================================

"""Usage: delete_cell.py SOURCE TARGET CELL (with the KLayout Python module)

Copies a GDS and deletes the cell CELL with every placement of it. The cells
that only CELL placed stay behind as top cells."""

import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, name = sys.argv[1:4]
    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"error: no cell {name} in {source}")
    layout.delete_cell(cell.cell_index())
    layout.write(target)
    print(f"written {target} without cell {name}")


if __name__ == "__main__":
    main()
