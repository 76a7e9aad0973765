#!/usr/bin/env python3
# =============================================================================
# spoil_views.py : spoiled copies of the hand-off views
# =============================================================================

import argparse
import pathlib
import re
import sys


def spoil_lef(text):
    size = re.compile(r"^(\s*SIZE )(\S+)( BY \S+ ;)$", re.M)
    if not size.search(text):
        sys.exit("no SIZE line in the LEF")
    text = size.sub(lambda match: f"{match[1]}{float(match[2]) + 0.048:.3f}{match[3]}", text, count=1)

    pin = re.compile(r"^  PIN m_axis_tvalid\n.*?^  END m_axis_tvalid\n", re.M | re.S)
    if not pin.search(text):
        sys.exit("no pin m_axis_tvalid in the LEF")
    text = pin.sub("", text, count=1)

    # One M4 track (48 nm) north keeps s_axis_tlast on the west edge, its layer and a free
    # track, so only the comparison with the release abstract can catch it.
    text = move_pin(text, "s_axis_tlast", 0.0, 0.048)

    # Two neighbours that trade places keep every pin on its edge and layer, but not the order.
    return swap_pins(text, "drs_tdata[0]", "drs_tdata[1]")


def find_pin(text, name):
    pin = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.M | re.S)
    match = pin.search(text)
    if not match:
        sys.exit(f"no pin {name} in the LEF")
    return match


def move_pin(text, name, dx, dy):
    match = find_pin(text, name)
    rect = re.compile(r"RECT (\S+) (\S+) (\S+) (\S+) ;")
    moved, count = rect.subn(
        lambda box: "RECT " + " ".join(f"{float(value) + step:.3f}"
                                       for value, step in zip(box.groups(), (dx, dy, dx, dy))) + " ;",
        match[0])
    if not count:
        sys.exit(f"pin {name} has no RECT")
    return text[:match.start()] + moved + text[match.end():]


def swap_pins(text, first, second):
    port = re.compile(r"^    PORT\n.*?^    END\n", re.M | re.S)
    ports = []
    for name in (first, second):
        match = find_pin(text, name)
        found = port.search(match[0])
        if not found:
            sys.exit(f"pin {name} has no PORT")
        ports.append((match.start() + found.start(), match.start() + found.end(), found[0]))
    (start_a, end_a, port_a), (start_b, end_b, port_b) = sorted(ports)
    return text[:start_a] + port_b + text[end_a:start_b] + port_a + text[end_b:]


# The macro or Liberty cell, and the library named after it, under another name
def rename_lef(text, cell, other):
    pattern = re.compile(rf"^(MACRO|  FOREIGN|END) {re.escape(cell)}(?= |$)", re.M)
    text, count = pattern.subn(lambda match: f"{match[1]} {other}", text)
    if count != 3:
        sys.exit(f"{count} MACRO, FOREIGN and END lines of {cell} in the LEF, expected 3")
    return text


def rename_liberty(text, cell, other):
    text, libraries = re.subn(rf"^library \({re.escape(cell)}_", f"library ({other}_", text, count=1, flags=re.M)
    text, cells = re.subn(rf'^(\s*cell \(\s*"?){re.escape(cell)}(?="?\s*\))', rf"\g<1>{other}", text, flags=re.M)
    if libraries != 1 or cells != 1:
        sys.exit(f"{libraries} libraries and {cells} cells named after {cell} in the Liberty view, expected one of each")
    return text


def pin_group(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"no pin {name} in the Liberty view")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"pin {name} is not closed")


def drop_pin(text, name):
    start, end = pin_group(text, name)
    return text[:start] + text[end:]


# Every value of the pin's setup tables goes up by the given time.
def late_setup(text, name, delay):
    start, end = pin_group(text, name)
    group = text[start:end]
    blocks = re.split(r"(?=\n\s*timing\(\) \{)", group)
    changed = 0
    for index, block in enumerate(blocks):
        if "timing_type : setup_rising" not in block:
            continue
        numbers = re.compile(r"-?\d+(?:\.\d+)?")
        values = re.compile(r"values\((.*?)\);", re.S)
        blocks[index] = values.sub(
            lambda match: "values(" + numbers.sub(lambda number: f"{float(number[0]) + delay:.2f}", match[1]) + ");",
            block)
        changed += 1
    if not changed:
        sys.exit(f"no setup arc at pin {name}")
    return text[:start] + "".join(blocks) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--wrong-cell", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / args.lef.name).write_text(spoil_lef(args.lef.read_text()))

    liberty = args.liberty.read_text()
    (args.out / "missing_port.lib").write_text(drop_pin(liberty, "s_axis_tvalid"))
    (args.out / "late_setup.lib").write_text(late_setup(liberty, "s_axis_tvalid", 25.0))

    (args.out / "wrong_cell.lef").write_text(rename_lef(args.lef.read_text(), args.cell, args.wrong_cell))
    (args.out / "wrong_cell.lib").write_text(rename_liberty(liberty, args.cell, args.wrong_cell))
    print(f"spoiled: {args.lef.name} (SIZE, m_axis_tvalid, s_axis_tlast, drs_tdata[0] and [1]), "
          f"missing_port.lib, late_setup.lib, wrong_cell.lef and .lib as {args.wrong_cell} in {args.out}")


if __name__ == "__main__":
    main()
