#!/usr/bin/env python3
# =============================================================================
# drc_unjudged.py : the flow's DRC deck on windows that no sign-off draw judged
# =============================================================================
"""Run the ASAP7 platform's KLayout DRC deck on windows that no sign-off draw judged.

The sign-off DRC judges a random draw of windows in each run, and some windows of this
die were never drawn by any seed tried (runs record drc). This check stands in for
those windows. For each window (column, row) of the die's grid of 10 um windows it
clips the GDS to the window and a halo, flattens the clip, runs the flow's deck on it,
and counts the markers whose centre lies inside the window, by rule.

The flow's deck is not the sign-off's, and it marks rules in windows that the sign-off
judged and passed. So the same deck also runs on the windows that a passing sign-off
run judged (--judged, that run's drc folder), and a rule is accepted in the unjudged
windows only if the deck marks it in those judged windows too. A marker of any other
rule fails the check, as does a window whose deck run gives no report.

usage: drc_unjudged.py --gds GDS --deck DECK --judged SIGNOFF_DRC_DIR [--judged ...]
                       --windows "C,R C,R ..." --out DIR [--jobs N] [--spoil]

--spoil adds two M3 shapes 5 nm apart in the first unjudged window, which must fail.
"""

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

WINDOW_UM = 10.0
HALO_UM = 1.0
M3 = (30, 0)


def grid(die):
    cols = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    return cols, rows, die.width() / cols, die.height() / rows


def cut(layout, top, box, path, spoil):
    clip_index = layout.clip(top.cell_index(), box)
    clip = layout.cell(clip_index)
    # Flat, so that every marker comes in the window's coordinates and the slivers
    # that the cut leaves at the clip's edge stay in the halo.
    layout.flatten(clip_index, -1, True)
    if spoil:
        layer = layout.layer(*M3)
        centre = box.center().to_dtype(layout.dbu)
        a = kdb.DBox(centre.x - 0.5, centre.y, centre.x - 0.0025, centre.y + 0.5)
        b = kdb.DBox(centre.x + 0.0025, centre.y, centre.x + 0.5, centre.y + 0.5)
        clip.shapes(layer).insert(a)
        clip.shapes(layer).insert(b)
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip_index)
    layout.write(path, options)


def markers(report, window):
    """Markers of a lyrdb report whose centre lies in the window, by rule."""
    tree = ElementTree.parse(report)
    counts = {}
    number = re.compile(r"-?\d+(?:\.\d+)?")
    # The deck names one rule's output with blanks and gives the rule in its description.
    names = {}
    for entry in tree.getroot().iter("category"):
        name = (entry.findtext("name") or "").strip()
        description = (entry.findtext("description") or "").strip()
        names[entry.findtext("name") or ""] = name or description.split(" ")[0]
    for item in tree.getroot().iter("item"):
        raw = item.findtext("category", "").strip("'")
        category = names.get(raw, raw.strip())
        if not category:
            raise SystemExit(f"drc_unjudged: {report}: a marker without a rule name")
        xs, ys = [], []
        for value in item.iter("value"):
            values = [float(v) for v in number.findall(value.text or "")]
            xs += values[0::2]
            ys += values[1::2]
        if not xs:
            raise SystemExit(f"drc_unjudged: {report}: a marker of {category} without coordinates")
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        if window.left <= x < window.right and window.bottom <= y < window.top:
            counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--judged", required=True, action="append",
                        help="drc folder of a passing sign-off run; may be given more than once")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spoil", action="store_true")
    args = parser.parse_args()

    judged = set()
    for folder in args.judged:
        judged_paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not judged_paths:
            raise SystemExit(f"drc_unjudged: {folder}: no window layouts of a sign-off run")
        judged |= {drc_windows.window_cell(path, drc_windows.grid_of) for path in judged_paths}
    judged = sorted(judged)
    # The deck resolves a relative report path against the layout's folder.
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"drc_unjudged: {args.gds}: {len(top)} top cells")
    top = top[0]
    die = top.dbbox()
    cols, rows, width, height = grid(die)

    jobs = []
    windows = [tuple(int(v) for v in text.split(",")) for text in args.windows.split()]
    for col, row in windows + judged:
        if not (0 <= col < cols and 0 <= row < rows):
            raise SystemExit(f"drc_unjudged: window {col},{row} is outside the {cols} x {rows} grid")
    for index, (col, row) in enumerate(windows + judged):
        window = kdb.DBox(die.left + col * width, die.bottom + row * height,
                          die.left + (col + 1) * width, die.bottom + (row + 1) * height)
        clip_box = window.enlarged(HALO_UM, HALO_UM) & die
        kind = "unjudged" if index < len(windows) else "judged"
        name = f"{kind}_{col}_{row}"
        gds = os.path.join(args.out, name + ".gds")
        cut(layout, top, clip_box.to_itype(layout.dbu), gds, args.spoil and index == 0)
        jobs.append((kind, f"{col},{row}", window, gds, os.path.join(args.out, name + ".lyrdb")))

    def run(job):
        kind, text, window, gds, report = job
        if os.path.exists(report):
            os.remove(report)
        log = report[:-6] + ".log"
        with open(log, "w") as out:
            code = subprocess.call(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}",
                                    "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT)
        if code != 0 or not os.path.exists(report):
            return kind, text, None
        return kind, text, markers(report, window)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))

    failures = 0
    accepted = set()
    for kind, text, counts in results:
        if counts is None:
            print(f"FAIL {kind} window {text}: the deck gave no report")
            failures += 1
        elif kind == "judged":
            accepted |= set(counts)
    print(f"judged windows: {len(judged)}, rules the deck marks in them: " + ", ".join(sorted(accepted)))
    totals = {}
    for kind, text, counts in results:
        if kind != "unjudged" or counts is None:
            continue
        other = {rule: n for rule, n in counts.items() if rule not in accepted}
        for rule, n in counts.items():
            totals[rule] = totals.get(rule, 0) + n
        marks = sum(counts.values())
        if other:
            print(f"FAIL window {text}: {marks} markers, in rules not marked in the judged windows: "
                  + ", ".join(f"{rule} {n}" for rule, n in sorted(other.items())))
            failures += 1
        else:
            print(f"PASS window {text}: {marks} markers, all in rules marked in the judged windows")
    print("markers by rule in the unjudged windows: "
          + (", ".join(f"{rule} {n}" for rule, n in sorted(totals.items())) or "none"))
    print(f"DRC_UNJUDGED {'FAIL' if failures else 'PASS'}: {len(windows)} unjudged windows, {failures} failing, "
          f"{len(judged)} judged windows as the reference")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
