#!/usr/bin/env python3
# =============================================================================
# rename_cell.py : netlist or SPEF copy under another cell name
# =============================================================================

import argparse
import pathlib
import re
import shutil
import sys

MODULE = re.compile(rb"^[ \t]*module[ \t]+([^\s(;#]+)", re.M)


def rename_verilog(source, target, old, new):
    text = source.read_bytes()
    modules = [match[1].decode() for match in MODULE.finditer(text)]
    if modules.count(old) != 1:
        sys.exit(f"{source}: {modules.count(old)} modules {old}, expected one")
    if new != old and new in modules:
        sys.exit(f"{source}: a module {new} exists already")

    # The flat netlist names its own module once. Any other use of the name would be a
    # reference that the rename breaks, so it is refused.
    token = re.compile(rb"(?<![\w$\\])" + re.escape(old.encode()) + rb"(?![\w$])")
    uses = len(token.findall(text))
    if uses != 1:
        sys.exit(f"{source}: {old} appears {uses} times, expected only in its module statement")

    declaration = re.compile(rb"^([ \t]*module[ \t]+)" + re.escape(old.encode()) + rb"(?=[\s(;#])", re.M)
    target.write_bytes(declaration.sub(lambda match: match[1] + new.encode(), text, count=1))


# Only the header is edited. The rest of the file, some hundred megabytes, is copied.
def rename_spef(source, target, old, new):
    design = re.compile(rb'^\*DESIGN\s+"([^"]*)"\s*$')
    with open(source, "rb") as reader, open(target, "wb") as writer:
        found = None
        for number in range(1, 101):
            line = reader.readline()
            if not line:
                break
            match = design.match(line)
            if match:
                found = match[1].decode()
                if found != old:
                    sys.exit(f"{source}:{number}: *DESIGN {found}, expected {old}")
                line = f'*DESIGN "{new}"'.encode() + line[len(line.rstrip(b"\r\n")):]
            writer.write(line)
            if found is not None:
                break
        if found is None:
            sys.exit(f"{source}: no *DESIGN line in the header")
        shutil.copyfileobj(reader, writer, 1 << 24)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("verilog", "spef"))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    rename = rename_verilog if args.kind == "verilog" else rename_spef
    rename(args.source, args.target, args.old, args.new)
    print(f"{args.target.name}: {args.kind} cell {args.new}, from {args.old} in {args.source}")


if __name__ == "__main__":
    main()
