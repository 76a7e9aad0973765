#!/usr/bin/env python3
# =============================================================================
# l2_cases.py : testbench cases of the derivative at list size 2
# =============================================================================
# Every case but list_clones keeps the stimulus of the case it comes from and gets its
# records again from the tree's model. list_clones is drawn afresh by the tree's generator.
import argparse
import filecmp
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIST_SIZE = 2
KEPT      = ["workload", "basic", "close_occasions", "early_tlast", "backpressure", "reset",
             "map_ring", "config_order", "late_occasion", "dmrs_handover", "drs_burst",
             "drs_after_read", "report_windows", "slot_age", "edge_values", "update_after_read"]
DRAWN     = "list_clones"


def record_lines(path):
    return [line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def banner_lines(path):
    return [line + "\n" for line in path.read_text().splitlines() if line.startswith("//")]


class Cases:

    def __init__(self, options):
        self.tree = Path(options.tree) / "tests" / "cases"
        self.base = Path(options.base)
        self.check = options.check
        self.failed = []
        sys.path.insert(0, str(Path(options.tree) / "model"))
        from siaya_model import block
        if not Path(block.__file__).resolve().is_relative_to(Path(options.tree).resolve()):
            sys.exit("l2_cases: the model was not taken from %s" % options.tree)
        self.block = block

    def fail(self, name, message):
        print("%-16s FAIL %s" % (name, message))
        self.failed.append(name)

    def records(self, name, stimulus):
        events = self.block.load_events(stimulus)
        records, model = self.block.expected_records(events, LIST_SIZE)
        last = model.last_leave if records else model.now
        return ["%020x" % record.word() for record in records], last

    def report(self, name, words, cycles, source_expect):
        differs = words != record_lines(source_expect)
        print("%-16s %4d records %8d cycles  %s the L = 4 expect.hex"
              % (name, len(words), cycles, "differs from" if differs else "equals"))

    def kept(self, name):
        source = self.base / name
        folder = self.tree / name
        for path in (source / "stim.hex", source / "expect.hex", folder):
            if not path.exists():
                return self.fail(name, "%s is missing" % path)

        # Stimulus as it came
        stimulus = folder / "stim.hex"
        if not self.check:
            shutil.copyfile(source / "stim.hex", stimulus)
        if not stimulus.exists() or not filecmp.cmp(source / "stim.hex", stimulus, shallow=False):
            return self.fail(name, "%s differs from %s" % (stimulus, source / "stim.hex"))

        # Records at list size 2
        try:
            words, cycles = self.records(name, stimulus)
        except Exception as error:
            return self.fail(name, "the model rejects the stimulus: %s: %s" % (type(error).__name__, error))
        text = "".join(banner_lines(source / "expect.hex")) + "".join(word + "\n" for word in words)
        expect = folder / "expect.hex"
        if not self.check:
            expect.write_text(text)
        if not expect.exists() or expect.read_text() != text:
            return self.fail(name, "%s differs from the model at L = %d" % (expect, LIST_SIZE))
        self.report(name, words, cycles, source / "expect.hex")

    def drawn(self, name):
        command = [sys.executable, str(self.tree / "generate.py"), "--list-size", str(LIST_SIZE), name]
        if self.check:
            command.insert(2, "--check")
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            return self.fail(name, "generator failed:\n" + result.stdout + result.stderr)
        folder = self.tree / name
        try:
            words, cycles = self.records(name, folder / "stim.hex")
        except Exception as error:
            return self.fail(name, "the model rejects the stimulus: %s: %s" % (type(error).__name__, error))
        if words != record_lines(folder / "expect.hex"):
            return self.fail(name, "%s differs from the model at L = %d" % (folder / "expect.hex", LIST_SIZE))
        self.report(name, words, cycles, self.base / name / "expect.hex")


parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="patched copy that receives the cases")
parser.add_argument("--base", required=True, help="case folders of the block at list size 4")
parser.add_argument("--check", action="store_true", help="compare the tree's cases instead of writing")
options = parser.parse_args()

# The bench runs the top's default, which the cases must match
top = Path(options.tree) / "rtl" / "siaya_cot.sv"
found = re.search(r"parameter\s+int\s+LIST_SIZE\s*=\s*(\d+)", top.read_text()) if top.exists() else None
if not found or int(found.group(1)) != LIST_SIZE:
    sys.exit("l2_cases: FAIL, %s does not set LIST_SIZE = %d" % (top, LIST_SIZE))

cases = Cases(options)
for name in KEPT:
    cases.kept(name)
cases.drawn(DRAWN)

if cases.failed:
    print("l2_cases: FAIL at L = %d: %s" % (LIST_SIZE, " ".join(cases.failed)))
    sys.exit(1)
print("l2_cases: PASS, %d cases %s at L = %d"
      % (len(KEPT) + 1, "as written" if options.check else "written", LIST_SIZE))
