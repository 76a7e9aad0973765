#!/usr/bin/env python3
# =============================================================================
# splice_def.py : copies rerouted nets' wiring into the base DEF
# =============================================================================
"""Copy the wiring of the listed nets from a routed DEF into the base DEF.

Every line of the base DEF outside the listed nets' NETS entries is written out
unchanged. The listed nets must have the same connections in both files.

usage: splice_def.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF
"""

import sys


def read_names(path):
    names = []
    with open(path) as lines:
        for line in lines:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    return names


def net_entries(lines):
    """Map each net of the NETS section to the slice of its entry's lines."""
    entries = {}
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number + 1
            break
    if start is None:
        raise SystemExit("no NETS section")

    number = start
    while not lines[number].startswith("END NETS"):
        line = lines[number]
        if not line.startswith("    - "):
            raise SystemExit(f"line {number + 1}: no net entry starts here")
        name = line.split()[1]
        first = number
        while not lines[number].rstrip("\n").endswith(";"):
            number += 1
        number += 1
        if name in entries:
            raise SystemExit(f"net {name} is listed twice")
        entries[name] = (first, number)
    return entries


WIRING = ("+ ROUTED", "+ FIXED")


def connections(lines):
    """Lines of an entry ahead of its wiring."""
    head = []
    for line in lines:
        if line.lstrip().startswith(WIRING):
            break
        head.append(line.rstrip("\n").rstrip(" ;"))
    return head


def is_wired(lines):
    return any(line.lstrip().startswith(WIRING) for line in lines)


def pin_count(lines):
    return sum(line.count("( ") for line in connections(lines))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    base_path, routed_path, list_path, out_path = sys.argv[1:]

    names = read_names(list_path)
    with open(base_path) as file:
        base = file.readlines()
    with open(routed_path) as file:
        routed = file.readlines()
    base_nets = net_entries(base)
    routed_nets = net_entries(routed)

    # Checks
    errors = []
    for name in names:
        if name not in base_nets:
            errors.append(f"{name}: not in the base DEF")
            continue
        if name not in routed_nets:
            errors.append(f"{name}: not in the routed DEF")
            continue
        base_lines = base[slice(*base_nets[name])]
        routed_lines = routed[slice(*routed_nets[name])]
        if connections(base_lines) != connections(routed_lines):
            errors.append(f"{name}: connections differ between the two DEFs")
        if pin_count(routed_lines) > 1 and not is_wired(routed_lines):
            errors.append(f"{name}: no wiring in the routed DEF")

    # The router saw every other net as special, so no other net may carry wiring.
    for name, span in routed_nets.items():
        if name not in names and is_wired(routed[slice(*span)]):
            errors.append(f"{name}: wired in the routed DEF but not listed")

    if errors:
        for error in errors:
            print(f"splice_def: {error}", file=sys.stderr)
        raise SystemExit(1)

    # Splice
    replaced = {base_nets[name][0]: name for name in names}
    with open(out_path, "w") as out:
        number = 0
        while number < len(base):
            name = replaced.get(number)
            if name is None:
                out.write(base[number])
                number += 1
                continue
            first, last = routed_nets[name]
            out.writelines(routed[first:last])
            number = base_nets[name][1]

    print(f"splice_def: {len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
