#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : which DRC windows of the die the sign-off runs judged
# =============================================================================
"""Map the window layouts that sign-off DRC runs cut to the die's grid of windows.

The sign-off DRC cuts a die of more than 36 windows of 10 um into a grid of
ceil(width / 10) x ceil(height / 10) windows and judges a random draw of them in each
run. Each drawn window is written as windowN.gds in the run's drc folder, clipped to the
window and a small halo. This script finds each window's grid cell from the median
centre of its clipped layers, and prints, for each run given, the cells judged, then
the union and the cells that no run judged.

usage: drc_windows.py LABEL=DRC_FOLDER [LABEL=DRC_FOLDER ...]

It stops with an error, and no figure, on a folder without windows, a window that it
cannot place, or two windows of one run in one cell.
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def die_box(layout, top):
    """The die outline: the bounding box of the whole top cell."""
    box = top.dbbox()
    if box.empty():
        raise SystemExit("drc_windows: empty top cell")
    return box


def window_cell(path, grid):
    """Grid cell (column, row) of one window layout."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_windows: {path}: {len(tops)} top cells")
    top = tops[0]
    die = die_box(layout, top)
    cols, rows, width, height = grid(die)
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # A clipped layer spans at most a window and its halo in both directions.
        if box.width() < 1.5 * width and box.height() < 1.5 * height:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if len(xs) < 3:
        raise SystemExit(f"drc_windows: {path}: only {len(xs)} clipped layers, cannot place the window")
    x, y = statistics.median(xs), statistics.median(ys)
    col = min(cols - 1, max(0, math.floor((x - die.left) / width)))
    row = min(rows - 1, max(0, math.floor((y - die.bottom) / height)))
    return col, row


def grid_of(die):
    cols = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    return cols, rows, die.width() / cols, die.height() / rows


def main(argv):
    if len(argv) < 2 or any("=" not in arg for arg in argv[1:]):
        raise SystemExit("usage: drc_windows.py LABEL=DRC_FOLDER [LABEL=DRC_FOLDER ...]")
    judged = {}
    shape = None
    for arg in argv[1:]:
        label, folder = arg.split("=", 1)
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(os.path.basename(p)[6:-4]))
        if not paths:
            raise SystemExit(f"drc_windows: {folder}: no window layouts")
        cells = set()
        for path in paths:
            cell = window_cell(path, grid_of)
            if cell in cells:
                raise SystemExit(f"drc_windows: {path}: a second window in cell {cell}")
            cells.add(cell)
        layout = kdb.Layout()
        layout.read(paths[0])
        run_shape = grid_of(die_box(layout, layout.top_cells()[0]))[:2]
        if shape not in (None, run_shape):
            raise SystemExit(f"drc_windows: {folder}: grid {run_shape}, other runs {shape}")
        shape = run_shape
        judged[label] = cells
        print(f"{label}: {len(cells)} windows: " + " ".join(f"{c},{r}" for c, r in sorted(cells)))

    cols, rows = shape
    union = set().union(*judged.values())
    left = sorted(set((c, r) for c in range(cols) for r in range(rows)) - union)
    print(f"grid {cols} x {rows} = {cols * rows} windows; judged {len(union)}; not judged {len(left)}")
    print("map, north row first ('#' judged, '.' not judged):")
    for r in reversed(range(rows)):
        print(f"  {r:2d} " + "".join("#" if (c, r) in union else "." for c in range(cols)))
    if left:
        print("not judged: " + " ".join(f"{c},{r}" for c, r in left))


if __name__ == "__main__":
    main(sys.argv)
