#!/usr/bin/env python3
# ============================================================================
# expected_power.py : workload power of the macros after clock gating
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}

# A closed ICGx4_ASAP7_75t_L still takes 0.48 fJ a clock cycle on its CLK pin
# (typical Liberty, 40 ps slew, both rails). The replaced buffer had no such floor.
GATE_IDLE_J = 0.48e-15

# Reproduction of release 1.1 from its own activity must agree this closely
REPRODUCTION_TOLERANCE = 0.03


# ============================================================================
# Liberty
# ============================================================================

def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{{", text):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match.group(1), text[match.end():end - 1]


def energy_value(body, table):
    values = [float(re.search(r'values\s*\(\s*"\s*([-\d.eE]+)', b).group(1)) for _, b in groups(body, table)]
    return sum(values) / len(values) if values else 0.0


def unit(text, key, symbol):
    number, prefix = re.search(rf'{key}\s*:\s*"([\d.]+)\s*([munpf]?){symbol}"', text).groups()
    return float(number) * PREFIX[prefix]


def read_liberty(path):
    text = Path(path).read_text()
    number, prefix = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([munpf]?)f\s*\)", text, re.I).groups()
    energy = float(number) * PREFIX[prefix.lower()] * unit(text, "voltage_unit", "V") ** 2
    cells = {}
    for cell, body in groups(text, "cell"):
        pins = {}
        # State-dependent groups are averaged. In these views they are equal.
        for pin, pin_body in groups(body, "pin"):
            pins[pin] = {
                "clock": re.search(r"\bclock\s*:\s*true", pin_body) is not None,
                "rise_j": energy_value(pin_body, "rise_power") * energy,
                "fall_j": energy_value(pin_body, "fall_power") * energy,
            }

        # The sign-off charges no internal power to bus bits, so bus groups count
        # as zero here too. Gating leaves their toggles, and so their share, unchanged.
        for pin, _ in groups(body, "bus"):
            pins[pin] = {"clock": False, "rise_j": 0.0, "fall_j": 0.0}
        leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.eE]+)", body).group(1))
        cells[cell] = {"pins": pins, "leakage_w": leakage * unit(text, "leakage_power_unit", "W")}
    return cells


# ============================================================================
# Sign-off results of release 1.1
# ============================================================================

def read_instances(path, keep):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if keep(row):
                rows[row["instance"]] = {key: float(row[key]) for key in
                                         ("internal_w", "switching_w", "leakage_w", "total_w")}
    return rows


def read_activity(path, prefixes):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name.startswith(prefixes):
                rates[name] = float(match.group(2))
    return rates


def clock_buffer(netlist, instance):
    match = re.search(re.escape("\\" + instance + " ") + r"\s*\((.*?)\);", netlist, re.S)
    net = re.search(r"\.r?clk\((\S+?)\)", match.group(1)).group(1)
    output = netlist.index(f".Y({net})")
    header = list(re.finditer(r"\n\s*(\w+)\s+\\?(\S+)\s+\(", netlist[output - 2000:output]))[-1]
    return header.group(2)


def pin_view(cell, pin):
    return cell["pins"][re.sub(r"\[\d+\]$", "", pin)]


def internal_power(cell, rates, clock_rate=None):
    power = 0.0
    for pin, rate in rates.items():
        view = pin_view(cell, pin)
        if view["clock"] and clock_rate is not None:
            rate = clock_rate
        power += rate / 2 * (view["rise_j"] + view["fall_j"])
    return power


# ============================================================================
# Inputs
# ============================================================================

parser = argparse.ArgumentParser(description="Expected macro and block power after SRAM clock gating.")
parser.add_argument("counts", help="counts TSV of tests/power/run.sh")
parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the measured release")
parser.add_argument("--liberty", nargs="+", help="macro Liberty files (default: SIGNOFF/power/macro*.lib)")
parser.add_argument("--limits", type=Path, default=ROOT / "signoff/siaya_cot.limits.toml")
parser.add_argument("--period-ns", type=float, default=1.111)
parser.add_argument("--target-mw", type=float, default=11.0)
options = parser.parse_args()

with open(options.counts) as table:
    counts = {row["instance"]: row for row in csv.DictReader(table, delimiter="\t")}
for name, row in counts.items():
    if any(row.get(key) in (None, "") for key in ("cell", "run_cycles", "access_cycles", "clock_edges")):
        sys.exit(f"expected_power.py: {options.counts} row {name} lacks a count")

cells = {}
for path in options.liberty or sorted((options.signoff / "power").glob("macro*.lib")):
    cells.update(read_liberty(path))
figures = {key: value["value"] for key, value in
           json.load(open(options.signoff / "report.json"))["checks"]["power"]["figures"].items()}
add_on = tomllib.loads(options.limits.read_text())["power"]["macro_mw"]

macros = {name + ".u_macro": name for name in counts}
measured = read_instances(options.signoff / "power/instances.tsv", lambda row: row["cell"] in cells)
if set(measured) != set(macros):
    sys.exit(f"expected_power.py: the macros of the sign-off, {sorted(measured)}, are not those counted")
activity = read_activity(options.signoff / "activity/activity.tcl", tuple(m + "." for m in macros))
netlist = (options.signoff / "layout/final.v").read_text()
buffers = {name: clock_buffer(netlist, name + ".u_macro") for name in counts}
buffer_power = read_instances(options.signoff / "power/instances.tsv",
                              lambda row: row["instance"] in buffers.values())

run_cycles = int(next(iter(counts.values()))["run_cycles"])
run_s = run_cycles * options.period_ns * 1e-9
print(f"RTL run {run_cycles} cycles ({run_s * 1e9:.3f} ns), sign-off run {figures['workload_ns']:.3f} ns")

# ============================================================================
# Per macro
# ============================================================================

rows = []
unmatched = []
for name, count in counts.items():
    instance = name + ".u_macro"
    cell = cells[count["cell"]]
    rates = {pin[len(instance) + 1:]: rate for pin, rate in activity.items() if pin.startswith(instance + ".")}
    clock_rates = [rate for pin, rate in rates.items() if pin_view(cell, pin)["clock"]]
    signoff_edges = clock_rates[0] / 2 * options.period_ns * 1e-9
    model = internal_power(cell, rates)
    gated = internal_power(cell, rates, 2 * int(count["access_cycles"]) / run_s)
    ratio = model / measured[instance]["internal_w"]
    if max(abs(ratio - 1), abs(cell["leakage_w"] / measured[instance]["leakage_w"] - 1)) > REPRODUCTION_TOLERANCE:
        unmatched.append(name)

    before = measured[instance]
    internal = before["internal_w"] - (model - gated)
    after = internal + before["switching_w"] + before["leakage_w"]
    old_edges = signoff_edges * run_cycles
    new_edges = int(count["access_cycles"])
    buffer = buffer_power[buffers[name]]["total_w"]
    clock_change = buffer * (new_edges / old_edges - 1) + GATE_IDLE_J * old_edges / run_s
    rows.append({
        "name": name, "cell": count["cell"], "before": before, "model": model,
        "model_leakage": cell["leakage_w"], "ratio": ratio, "signoff_edges": signoff_edges,
        "rtl_edges": int(count["clock_edges"]) / run_cycles, "access": new_edges / run_cycles,
        "internal": internal, "after": after, "add_on": add_on[count["cell"]] * 1e-3,
        "buffer": buffers[name], "clock_change": clock_change,
    })

mw = 1e3
print("\nRelease 1.1 and its reproduction (mW; clock edges a cycle)")
print(f"{'instance':46} {'internal':>9} {'switch':>9} {'leakage':>8} {'model int':>9} {'model lk':>8}"
      f" {'ratio':>7} {'edges so':>9} {'edges rtl':>9}")
for row in rows:
    before = row["before"]
    print(f"{row['name']:46} {before['internal_w'] * mw:9.4f} {before['switching_w'] * mw:9.6f}"
          f" {before['leakage_w'] * mw:8.4f} {row['model'] * mw:9.4f} {row['model_leakage'] * mw:8.4f}"
          f" {row['ratio']:7.4f} {row['signoff_edges']:9.5f} {row['rtl_edges']:9.5f}")

print("\nAfter gating (mW; accesses a cycle)")
print(f"{'instance':46} {'access':>8} {'internal':>9} {'total':>8} {'add-on':>7} {'with add':>9} {'saving':>8}"
      f" {'clock net':>9}")
for row in rows:
    saving = row["before"]["total_w"] - row["after"]
    print(f"{row['name']:46} {row['access']:8.5f} {row['internal'] * mw:9.4f} {row['after'] * mw:8.4f}"
          f" {row['add_on'] * mw:7.2f} {(row['after'] + row['add_on']) * mw:9.4f} {saving * mw:8.4f}"
          f" {row['clock_change'] * mw:9.4f}")

# ============================================================================
# Block
# ============================================================================

rows_mw = sum(row["before"]["total_w"] for row in rows) * mw
add_on_mw = sum(row["add_on"] for row in rows) * mw
excess_mw = figures["macro_power_mw"] - rows_mw
saving_mw = sum(row["before"]["total_w"] - row["after"] for row in rows) * mw
clock_mw = sum(row["clock_change"] for row in rows) * mw
expected_mw = figures["power_mw"] - saving_mw
floor_mw = figures["power_mw"] - sum(row["before"]["internal_w"] for row in rows) * mw

print("\nBlock, workload (mW)")
print(f"  release 1.1 total                  {figures['power_mw']:8.3f}")
print(f"  1.1 macro group                    {figures['macro_power_mw']:8.3f}")
print(f"  1.1 macro rows                     {rows_mw:8.3f}")
print(f"  group less rows                    {excess_mw:8.3f}   (flat macro_mw sum {add_on_mw:.3f})")
print(f"  macro saving by gating             {saving_mw:8.3f}")
print(f"  expected total, macros only        {expected_mw:8.3f}")
print(f"  clock network, gates for buffers   {clock_mw:+8.3f}   ({', '.join(row['buffer'] for row in rows)})")
print(f"  expected total                     {expected_mw + clock_mw:8.3f}")
print(f"  floor, no macro clock or pin power {floor_mw:8.3f}")
print(f"  target                             {options.target_mw:8.3f}   "
      + ("reachable" if expected_mw + clock_mw <= options.target_mw else "not reachable by gating alone"))

failed = False
if unmatched:
    print(f"expected_power.py: no reproduction of release 1.1 within {REPRODUCTION_TOLERANCE:.0%} for "
          + ", ".join(unmatched), file=sys.stderr)
    failed = True
if abs(excess_mw - add_on_mw) > 0.01:
    print("expected_power.py: the macro group exceeds its rows by other than the flat macro_mw sum",
          file=sys.stderr)
    failed = True
sys.exit(1 if failed else 0)
