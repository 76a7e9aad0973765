#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through a flat netlist
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

TOKEN        = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP    = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
INVERTING    = re.compile(r"^INV")
KEYWORDS     = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def output_pins(lef_files):
    """Output pin names of every LEF macro, by macro name."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    if not outputs:
        raise NetlistError("no LEF macro read")
    return outputs


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(tokens):
    """Name of a one-bit connection: NAME or NAME[BIT], escaped or not; None for a constant."""
    if len(tokens) == 1 and re.match(r"\d+'", tokens[0]):
        return None
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return "{" + " ".join(tokens) + "}"


class Netlist:
    def __init__(self, path):
        self.cells   = {}
        self.pins    = {}
        self.loads   = collections.defaultdict(list)
        self.alias   = {}
        self.parse(tokens_of(pathlib.Path(path).read_text()))

    def parse(self, tokens):
        statement = []
        modules   = 0
        for token in tokens:
            if token == "endmodule":
                statement = []
                continue
            statement.append(token)
            if token == ";":
                modules += self.statement(statement[:-1])
                statement = []
        if modules != 1:
            raise NetlistError(f"expected one flat module, found {modules}")

    def statement(self, words):
        if not words:
            return 0
        if words[0] == "module":
            return 1
        if words[0] in KEYWORDS:
            return 0
        if words[0] == "assign":
            equal = words.index("=")
            target, source = net_name(words[1:equal]), net_name(words[equal + 1:])
            if target is None or target.startswith("{"):
                raise NetlistError("unparsed assign: " + " ".join(words))
            self.alias[target] = source
            return 0
        if len(words) < 4 or words[2] != "(":
            raise NetlistError("unparsed statement: " + " ".join(words[:12]))
        cell, name = words[0], words[1].lstrip("\\")
        self.cells[name] = cell
        self.pins[name]  = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"unparsed connection of {name}: " + " ".join(words[index:index + 6]))
            pin   = words[index + 1]
            depth = 1
            end   = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end   += 1
            inner = words[index + 3:end - 1]
            if inner:
                self.pins[name][pin] = net_name(inner)
            index = end
        return 0

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, outputs):
        for name, pins in self.pins.items():
            if self.cells[name] not in outputs:
                raise NetlistError(f"no LEF view of {self.cells[name]} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                pins[pin] = net
                if pin not in outputs[self.cells[name]]:
                    self.loads[net].append((name, pin))
        for port, net in self.alias.items():
            self.loads[self.resolve(net)].append((None, port))


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
def next_stops(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    stops   = []
    pending = [(net, 0, 0)]
    visited = set()
    while pending:
        net, inversions, cells = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append((None, net, inversions, cells))
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    stops.append((None, pin, inversions, cells))
                continue
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append((name, pin, inversions, cells))
            elif PASS_THROUGH.match(cell) and pin == "A":
                output = netlist.pins[name].get("Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTING.match(cell)), cells + 1))
    return stops


def trace(netlist, chain):
    net        = f"scan_in[{chain}]"
    flops      = []
    seen       = set()
    inversions = 0
    path_cells = 0
    while True:
        stops = next_stops(netlist, net)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(f"{name or 'port'}.{pin}" for name, pin, _, _ in stops) or "nothing"
            raise NetlistError(f"chain {chain}: {where} reaches {found}, not exactly one scan input")
        name, pin, through, cells = stops[0]
        inversions += through
        path_cells += cells
        if name is None:
            if pin != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {pin}")
            return flops, inversions, path_cells
        if name in seen:
            raise NetlistError(f"chain {chain} loops back to {name}")
        flops.append(name)
        seen.add(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has no QN connection")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Trace each scan chain from scan_in[i] to scan_out[i] in a flat netlist")
    parser.add_argument("netlist", help="flat netlist after scan stitching")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--chains", type=int, default=8, help="number of chains")
    parser.add_argument("--table", type=pathlib.Path, required=True, help="report, one chain a line")
    parser.add_argument("--plusargs", type=pathlib.Path, required=True,
                        help="chain lengths and inversions for the bench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        netlist.index(output_pins(arguments.lef))
        scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
        chains = [trace(netlist, chain) for chain in range(arguments.chains)]
    except (NetlistError, OSError) as error:
        print(f"SCAN_CHAINS FAIL: {error}")
        return 1

    # Coverage and balance
    problems = []
    stitched = [flop for flops, _, _ in chains for flop in flops]
    if len(stitched) != len(set(stitched)):
        problems.append("a flip-flop is on two chains")
    unstitched = scan_flops - set(stitched)
    if unstitched:
        problems.append(f"{len(unstitched)} scan flip-flops on no chain, first {sorted(unstitched)[0]}")
    lengths = [len(flops) for flops, _, _ in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains differ by {max(lengths) - min(lengths)} flip-flops")

    lines = [f"{'chain':>5} {'length':>7} {'inversions':>10} {'repeaters':>9}  first -> last"]
    for chain, (flops, inversions, path_cells) in enumerate(chains):
        first, last = (flops[0], flops[-1]) if flops else ("-", "-")
        lines.append(f"{chain:>5} {len(flops):>7} {inversions:>10} {path_cells:>9}  {first} -> {last}")
    arguments.table.write_text("\n".join(lines) + "\n")
    arguments.plusargs.write_text("".join(
        f"+chain{chain}_length={len(flops)}\n+chain{chain}_invert={inversions % 2}\n"
        for chain, (flops, inversions, _) in enumerate(chains)))
    print("\n".join(lines))

    if problems:
        print("SCAN_CHAINS FAIL: " + "; ".join(problems))
        return 1
    print(f"SCAN_CHAINS PASS: {len(stitched)} flip-flops in {len(chains)} chains of "
          f"{min(lengths)} to {max(lengths)}, every scan flip-flop stitched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
