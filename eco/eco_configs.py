#!/usr/bin/env python3
# =============================================================================
# eco_configs.py : design JSON and sign-off configuration of each grade's ECO
# =============================================================================
# The ECO is signed off in both speed grades against the grades' own limits. Its design
# description is the grade's, with the RTL, model and specification taken from the patched
# copy under build/eco/src, and the run that gains the new occasions reading its case from
# there. Its configuration is the grade's, with the ECO's netlists and layout, the [frozen]
# table on the base layout and the ECO's own goals. This script writes the four files from
# design.json, design_1ghz.json, signoff/siaya_cot.toml and signoff/siaya_cot_1ghz.toml.
#
#   eco_configs.py                       write the four files
#   eco_configs.py --check [--root DIR]  fail if a file differs from what it would write
#   eco_configs.py --spoil DIR           copy the eight files to DIR, with the patched RTL
#                                        path in design_eco.json changed, for --check
#   eco_configs.py --defect DIR          a configuration of the base with the ECO's case
#                                        alone, on which the bench must fail
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPY = "build/eco/src"
CASE_RUN = "+test=close_occasions"
CASE_DIR = f"{COPY}/tests/cases/close_occasions"


def eco_design(text):
    design = json.loads(text)
    design["files"] = [f"{COPY}/{name}" for name in design["files"]]
    bench = design["bench"]
    if bench["plusargs"].count(CASE_RUN) != 1:
        sys.exit(f"eco_configs: '{CASE_RUN}' is not one run of the bench")
    bench["plusargs"] = [f"{run} +case_dir={CASE_DIR}" if run == CASE_RUN else run
                         for run in bench["plusargs"]]
    bench["data"] = bench["data"] + [CASE_DIR]
    design["spec"] = f"{COPY}/{design['spec']}"
    design["model"] = f"{COPY}/{design['model']}"
    return json.dumps(design, indent=2) + "\n"


# (old, new, expected count) on the grade's configuration, up to its targets
def toml_edits(grade):
    tag = "_1ghz" if grade else ""
    return [
        (f"# siaya_cot{tag}.toml : sign-off configuration of ",
         f"# siaya_cot{tag}_eco.toml : sign-off configuration of the ECO, ", 1),
        (f'design  = "design{tag}.json"', f'design  = "design{tag}_eco.json"', 1),
        ('synth = "build/flow/synth/siaya_cot.v"', 'synth = "build/eco/flow/synth/siaya_cot.v"', 1),
        ('def   = "build/flow/final/siaya_cot.def"', 'def   = "build/eco/layout/siaya_cot.def"', 1),
        ('gds   = "build/flow/final/siaya_cot.gds"', 'gds   = "build/eco/layout/siaya_cot.gds"', 1),
    ]


ECO_SECTION = """# -----------------------------------------------------------------------------
# The ECO on the base layout
# -----------------------------------------------------------------------------
# The base is release 1.4's layout before the ECO, built by make from the same RTL. The
# ECO changes metal only: spare cells are reconnected where they stand, and only the nets
# whose pins changed are routed again.
[frozen]
start  = "build/flow/final/siaya_cot.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1"]
except = @EXCEPT@
reason = "the ECO's nets reach the spare cells' pins on M1 and are routed afresh"

# The ECO adds, removes, moves and resizes no cell, and reroutes only its own nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = @NETS@

"""

# Nets whose pins the ECO changes, as eco/eco.tcl lists them: the new nets, the nets that
# gained or lost a pin, and the tie nets of the spares used
ECO_NETS = ["_2368_", "_2369_", "eco_beat_dmrs", "eco_beat_waits", "eco_buffers_busy",
            "eco_buffers_free", "eco_port_dmrs_n", "eco_port_offer", "eco_port_offer_n",
            "eco_port_seed", "eco_ready_blocked", "eco_ready_next", "eco_seed_ahead_n",
            "eco_seen_same_03", "eco_stall", "eco_symbol_differs_03",
            "eco_symbol_differs_1", "eco_symbol_differs_2", "eco_symbol_keep_n_0",
            "eco_symbol_keep_n_1", "eco_symbol_keep_n_2", "eco_symbol_keep_n_3",
            "eco_symbol_next_0", "eco_symbol_next_1", "eco_symbol_next_2",
            "eco_symbol_next_3", "eco_symbol_same_0", "eco_symbol_same_12",
            "eco_symbol_same_3", "eco_symbol_take", "eco_user_7", "net2437", "net5910",
            "net5911", "net5912", "net5913", "net5914", "net5915", "net5916", "net6000",
            "spare_117_188_tie", "spare_153_313_tie", "spare_157_0_tie",
            "spare_157_2051_tie", "spare_157_809_tie", "spare_177_447_tie",
            "spare_196_188_tie", "spare_73_309_tie", "spare_78_0_tie", "u_ingress._0013_",
            "u_ingress._0014_", "u_ingress._0097_", "u_ingress._0098_", "u_ingress._0099_",
            "u_ingress._0100_", "u_ingress._0124_", "u_ingress._0126_", "u_ingress._0127_",
            "u_ingress._0133_", "u_ingress._0538_", "u_ingress._0665_", "u_ingress._0727_",
            "u_ingress._0728_", "u_ingress._0729_", "u_ingress._0730_", "u_ingress._0910_",
            "u_ingress._0952_"]


# Nets of the list whose M1 shapes the ECO leaves as they were: the frozen check fails an
# exception that matches no change.
M1_KEPT = ["u_ingress._0098_", "u_ingress._0126_"]


def eco_toml(grade):
    def writer(text):
        for old, new, count in toml_edits(grade):
            found = text.count(old)
            if found != count:
                sys.exit(f"eco_configs: '{old}' found {found} times in the configuration, expected {count}")
            text = text.replace(old, new)
        at = text.find("# -----------------------------------------------------------------------------\n"
                       "# Release 1.3 targets")
        if at < 0:
            sys.exit("eco_configs: the grade's configuration has no release 1.3 targets section")
        rows, row = [], []
        for net in [net for net in ECO_NETS if net not in M1_KEPT]:
            if len(", ".join(row + [f'"{net}"'])) > 78:
                rows.append(", ".join(row))
                row = []
            row.append(f'"{net}"')
        nets = ",\n          ".join(rows + [", ".join(row)])
        section = ECO_SECTION.replace("@EXCEPT@", f"[{nets}]").replace("@NETS@", str(len(ECO_NETS)))
        return text[:at] + section + text[at:]
    return writer


SOURCES = ["design.json", "design_1ghz.json", "signoff/siaya_cot.toml", "signoff/siaya_cot_1ghz.toml"]
OUTPUTS = ["design_eco.json", "design_1ghz_eco.json", "signoff/siaya_cot_eco.toml",
           "signoff/siaya_cot_1ghz_eco.toml"]
WRITERS = [eco_design, eco_design, eco_toml(False), eco_toml(True)]


def defect(target):
    """The base RTL and netlists with the ECO's case: the run that must fail"""
    target.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"] = [f"{CASE_RUN} +case_dir={CASE_DIR}"]
    design["bench"]["data"] = design["bench"]["data"] + [CASE_DIR]
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    text = (ROOT / "signoff/siaya_cot.toml").read_text()
    text = text.replace('design  = "design.json"', f'design  = "{target}/design.json"')
    text = text[:text.find("# -----------------------------------------------------------------------------\n"
                           "# Release 1.3 targets")]
    (target / "siaya_cot_defect.toml").write_text(text)
    print(f"eco_configs: base configuration with the ECO's case in {target}")


def spoil(target):
    for name in SOURCES + OUTPUTS:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).write_text((ROOT / name).read_text())
    design = target / "design_eco.json"
    text = design.read_text()
    if f'"{COPY}/rtl/cot_ingress.sv"' not in text:
        sys.exit("eco_configs: no patched cot_ingress.sv in design_eco.json to spoil")
    design.write_text(text.replace(f'"{COPY}/rtl/cot_ingress.sv"', '"rtl/cot_ingress.sv"'))
    print(f"eco_configs: spoiled copy in {target}")


def main():
    args = sys.argv[1:]
    if len(args) == 2 and args[0] == "--spoil":
        spoil(Path(args[1]))
        return
    if len(args) == 2 and args[0] == "--defect":
        defect(Path(args[1]))
        return
    root = ROOT
    if len(args) == 3 and args[:2] == ["--check", "--root"]:
        root = Path(args[2])
        args = ["--check"]
    if args not in ([], ["--check"]):
        sys.exit("usage: eco_configs.py [--check [--root DIR] | --spoil DIR | --defect DIR]")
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
        print(f"eco_configs: FAIL in {root}, not as generated: " + ", ".join(stale))
        sys.exit(1)
    print("eco_configs: " + ("PASS, all four files as generated" if check else "wrote all four files"))


if __name__ == "__main__":
    main()
