#!/usr/bin/env python3
# =============================================================================
# gds.py : final DEF streamed to GDS with the cells' layouts
# =============================================================================
"""Usage: gds.py DEF GDS

LEF and GDS files and the KLayout technology come from the flow's environment.
"""

import os
import re
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1:3]

    tech = db.Technology()
    tech.load(os.environ["KLAYOUT_TECH"])
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        os.environ["TECH_LEF"].split() + os.environ["SC_LEFS"].split() +
                        os.environ["MACRO_LEFS"].split()]

    # Cells come in empty and take their layout from the kit's GDS below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)

    # Kit layouts
    library = {}
    sources = []
    for path in os.environ["CELL_GDS_FILES"].split():
        source = db.Layout()
        source.read(path)
        sources.append(source)
        for cell in source.each_cell():
            library.setdefault(cell.name, cell)

    allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if not cell.is_ghost_cell():
            continue
        name = cell.name
        if name in library:
            cell.clear()
            cell.copy_tree(library[name])
            cell.ghost_cell = False
        elif allow_empty.fullmatch(name):
            cell.ghost_cell = False
            empty.append(name)
        else:
            missing.append(name)

    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    layout.write(gds_file)
    print(f"GDS: {gds_file}, {layout.cells()} cells, left empty: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
