#!/usr/bin/env python3
# =============================================================================
# grade_1ghz.py : the 1 GHz speed grade's design JSON, func SDC and configuration
# =============================================================================
# The 1 GHz grade differs from the primary 900 MHz grade only in the functional period:
# uncertainty, on-chip variation, the macro derate and every port budget stay in ps.
# This script writes design_1ghz.json, constraints/siaya_cot_1ghz_func.sdc and the sign-off
# configuration signoff/siaya_cot_1ghz.toml from design.json, constraints/siaya_cot_func.sdc
# and signoff/siaya_cot.toml, so the two grades cannot drift apart. The configuration keeps
# every setting of the primary one and replaces its targets with the grade's own.
#
#   grade_1ghz.py                       write the three files
#   grade_1ghz.py --check [--root DIR]  fail if a file differs from what it would write
#   grade_1ghz.py --spoil DIR           copy the six files to DIR, with the 1 GHz period
#                                       in design_1ghz.json changed, for --check to fail on
#
# Every substitution must match the expected number of times, so a changed source file
# stops the script instead of giving a half-converted copy.
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PRIMARY_PS, GRADE_PS = 1111, 1000

# (old, new, expected count) on the primary func SDC
SDC_EDITS = [
    ("# siaya_cot_func.sdc : mode func, clk_core at 900 MHz",
     "# siaya_cot_1ghz_func.sdc : mode func, clk_core at 1 GHz (speed grade)\n"
     "# Written by scripts/grade_1ghz.py from siaya_cot_func.sdc; edit that file instead.", 1),
    (f"create_clock -name clk_core -period {PRIMARY_PS} ",
     f"create_clock -name clk_core -period {GRADE_PS} ", 1),
    (f"set_max_delay {PRIMARY_PS} -ignore_clock_latency",
     f"set_max_delay {GRADE_PS} -ignore_clock_latency", 3),
]


def grade_sdc(text):
    for old, new, count in SDC_EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"grade_1ghz: '{old}' found {found} times in the func SDC, expected {count}")
        text = text.replace(old, new)
    if str(PRIMARY_PS) in text:
        sys.exit(f"grade_1ghz: {PRIMARY_PS} is still in the converted SDC")
    return text


def grade_design(text):
    design = json.loads(text)
    clocks = design.get("clocks")
    if not clocks or len(clocks) != 1 or clocks[0].get("port") != "clk_core":
        sys.exit("grade_1ghz: design.json must hold the one clock clk_core")
    if clocks[0].get("period_ns") != PRIMARY_PS / 1000 or clocks[0].get("target_ns") != PRIMARY_PS / 1000:
        sys.exit("grade_1ghz: design.json's clk_core is not at the primary period")
    clocks[0]["period_ns"] = GRADE_PS / 1000
    clocks[0]["target_ns"] = GRADE_PS / 1000
    design["flow"]["sdc"] = [s.replace("siaya_cot_func.sdc", "siaya_cot_1ghz_func.sdc")
                             for s in design["flow"]["sdc"]]
    return json.dumps(design, indent=2) + "\n"


# (old, new, expected count) on the primary sign-off configuration, up to its targets
TOML_EDITS = [
    ("# siaya_cot.toml : sign-off configuration of the implementation",
     "# siaya_cot_1ghz.toml : sign-off configuration of the 1 GHz speed grade\n"
     "# Written by scripts/grade_1ghz.py from siaya_cot.toml; edit that file instead.", 1),
    ('include = "signoff/siaya_cot.limits.toml"', 'include = "signoff/siaya_cot_1ghz.limits.toml"', 1),
    ('design  = "design.json"', 'design  = "design_1ghz.json"', 1),
    ('sdc  = ["constraints/siaya_cot_func.sdc"]', 'sdc  = ["constraints/siaya_cot_1ghz_func.sdc"]', 1),
]
TOML_TARGETS = "# -----------------------------------------------------------------------------\n# Release 1.3 targets"
GRADE_TARGETS = """# -----------------------------------------------------------------------------
# Release 1.3 targets of the 1 GHz grade
# -----------------------------------------------------------------------------
# Power at the workload at most 17.26 mW: the 11.67 mW of power.macro_mw figures at 1 GHz,
# which the sign-off adds to every macro at all times, plus 5.59 mW above them (release
# 1.2's dynamic power above them scaled to 1 GHz with its leakage kept, 5.08 mW, plus 10%).
# The layout's other targets are the primary grade's.
[[goal]]
figure = "power_mw"
max    = 17.26
"""


def grade_toml(text):
    at = text.find(TOML_TARGETS)
    if at < 0:
        sys.exit("grade_1ghz: the primary configuration has no release 1.3 targets section")
    text = text[:at]
    for old, new, count in TOML_EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"grade_1ghz: '{old}' found {found} times in the configuration, expected {count}")
        text = text.replace(old, new)
    return text + GRADE_TARGETS


SOURCES = ["constraints/siaya_cot_func.sdc", "design.json", "signoff/siaya_cot.toml"]
OUTPUTS = ["constraints/siaya_cot_1ghz_func.sdc", "design_1ghz.json", "signoff/siaya_cot_1ghz.toml"]
WRITERS = [grade_sdc, grade_design, grade_toml]


def spoil(target):
    for name in SOURCES + OUTPUTS:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).write_text((ROOT / name).read_text())
    design = target / "design_1ghz.json"
    text = design.read_text()
    if '"period_ns": 1.0,' not in text:
        sys.exit("grade_1ghz: no 1 GHz period in design_1ghz.json to spoil")
    design.write_text(text.replace('"period_ns": 1.0,', '"period_ns": 1.1,'))
    print(f"grade_1ghz: spoiled copy in {target}")


def main():
    args = sys.argv[1:]
    if len(args) == 2 and args[0] == "--spoil":
        spoil(Path(args[1]))
        return
    root = ROOT
    if len(args) == 3 and args[:2] == ["--check", "--root"]:
        root = Path(args[2])
        args = ["--check"]
    if args not in ([], ["--check"]):
        sys.exit("usage: grade_1ghz.py [--check [--root DIR] | --spoil DIR]")
    check = args == ["--check"]
    stale = []
    for source, output, writer in zip(SOURCES, OUTPUTS, WRITERS):
        text = writer((root / source).read_text())
        if check:
            if not (root / output).exists() or (root / output).read_text() != text:
                stale.append(output)
        else:
            (root / output).write_text(text)
    if stale:
        print(f"grade_1ghz: FAIL in {root}, not as generated: " + ", ".join(stale))
        sys.exit(1)
    print("grade_1ghz: " + ("PASS, all three files as generated" if check else "wrote all three files"))


if __name__ == "__main__":
    main()
