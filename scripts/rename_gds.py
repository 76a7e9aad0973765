#!/usr/bin/env python3
# =============================================================================
# rename_gds.py : GDS copy with its top cell renamed
# =============================================================================
"""Usage: rename_gds.py SOURCE TARGET OLD NEW

Run with the Python that has KLayout's module. Under the same name the file is copied
byte for byte, once its top cell has been checked.
"""

import shutil
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, old, new = sys.argv[1:5]

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"{source}: top cells {', '.join(tops) or 'none'}, expected {old} alone")

    if new == old:
        shutil.copyfile(source, target)
    else:
        if layout.has_cell(new):
            sys.exit(f"{source}: a cell {new} exists already")
        layout.top_cell().name = new
        layout.write(target)
    print(f"GDS: {target}, top cell {new} of {layout.cells()} cells, from {old} in {source}")


if __name__ == "__main__":
    main()
