#!/usr/bin/env python3
# =============================================================================
# l2_configs.py : sign-off configuration of list_clones on an L2 copy
# =============================================================================
# The design description is design_l2.json with every path into build/l2/src moved to
# another copy of it, and the bench cut down to the list_clones run. The configuration is
# signoff/siaya_cot_l2.toml with that description; its file paths stay.
#
#   l2_configs.py --list-run SOURCE DIR    write DIR/design_l2_list.json and
#                                          DIR/siaya_cot_l2_list.toml for the copy SOURCE
import json
import sys
from pathlib import Path

ROOT     = Path(__file__).resolve().parent.parent
COPY     = "build/l2/src"
CASE_RUN = "+test=list_clones"


def moved(path, source):
    if not path.startswith(COPY + "/"):
        sys.exit(f"l2_configs: {path} is not in {COPY}")
    return f"{source}/{path[len(COPY) + 1:]}"


def list_design(source):
    design = json.loads((ROOT / "design_l2.json").read_text())
    design["files"] = [moved(path, source) for path in design["files"]]
    design["spec"] = moved(design["spec"], source)
    design["model"] = moved(design["model"], source)

    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if run.split()[0] == CASE_RUN]
    if len(runs) != 1:
        sys.exit(f"l2_configs: '{CASE_RUN}' is not one run of the bench")
    case_dir = f"{source}/tests/cases/list_clones"
    if runs[0] != f"{CASE_RUN} +case_dir={COPY}/tests/cases/list_clones":
        sys.exit(f"l2_configs: the list_clones run reads no case of {COPY}: {runs[0]}")
    bench["plusargs"] = [f"{CASE_RUN} +case_dir={case_dir}"]
    bench["data"] = [case_dir]
    return json.dumps(design, indent=2) + "\n"


def list_toml(design_path):
    text = (ROOT / "signoff/siaya_cot_l2.toml").read_text()
    edits = [
        ("# siaya_cot_l2.toml : sign-off configuration of Siaya-COT L2",
         "# siaya_cot_l2_list.toml : list_clones on a copy of Siaya-COT L2"),
        ('design  = "design_l2.json"', f'design  = "{design_path}"'),
    ]
    for old, new in edits:
        found = text.count(old)
        if found != 1:
            sys.exit(f"l2_configs: '{old}' found {found} times in signoff/siaya_cot_l2.toml, expected 1")
        text = text.replace(old, new)
    return text


def main():
    args = sys.argv[1:]
    if len(args) != 3 or args[0] != "--list-run":
        sys.exit("usage: l2_configs.py --list-run SOURCE DIR")
    source, target = args[1].rstrip("/"), Path(args[2])
    if not (ROOT / source / "tests/cases/list_clones/stim.hex").exists():
        sys.exit(f"l2_configs: {source} holds no list_clones case")

    target.mkdir(parents=True, exist_ok=True)
    design_path = target / "design_l2_list.json"
    design_path.write_text(list_design(source))
    (target / "siaya_cot_l2_list.toml").write_text(list_toml(design_path))
    print(f"l2_configs: list_clones configuration of {source} in {target}")


if __name__ == "__main__":
    main()
