#!/usr/bin/env python3
# =============================================================================
# spoil_scan.py : copy of a netlist with one scan connection cut or swapped
# =============================================================================

import argparse
import pathlib
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a stitched netlist with one SI connection cut or two swapped")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--spoil", choices=("cut", "swap"), required=True,
                        help="cut: one SI tied low; swap: two SI connections exchanged")
    arguments = parser.parse_args()

    text    = arguments.netlist.read_text()
    matches = list(SCAN_INPUT.finditer(text))
    if len(matches) < 3:
        sys.exit(f"spoil_scan: {len(matches)} SI connections in {arguments.netlist}")

    # Connections from the middle of the file, so that neither end of a chain is touched
    if arguments.spoil == "cut":
        victim = matches[len(matches) // 2]
        edits  = [(victim, "1'b0")]
    else:
        first, second = matches[len(matches) // 3], matches[2 * len(matches) // 3]
        edits = [(first, second.group(1)), (second, first.group(1))]

    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + f".SI({net})" + text[match.end():]
        print(f"spoil_scan: SI connection {match.group(1).strip()} -> {net.strip()}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
