#!/usr/bin/env python3
# =============================================================================
# generate.py : regenerates or checks every test case
# =============================================================================

import argparse
import os
import subprocess
import sys

CASES = [
    "workload", "basic", "close_occasions", "early_tlast", "backpressure", "reset", "map_ring",
    "config_order", "list_clones", "late_occasion", "dmrs_handover", "drs_burst", "edge_values",
    "drs_after_read", "report_windows", "slot_age", "update_after_read",
]

parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true", help="compare with the case folders instead of writing")
parser.add_argument("cases", nargs="*", default=CASES)
options = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
environment = dict(os.environ)
if options.check:
    environment["CASE_CHECK"] = "1"

failed = []
for name in options.cases:
    result = subprocess.run([sys.executable, os.path.join(here, name + ".py")], env=environment)
    if result.returncode != 0:
        failed.append(name)

print("%d passed, %d failed" % (len(options.cases) - len(failed), len(failed)))
if failed:
    print("failed: " + " ".join(failed))
sys.exit(1 if failed else 0)
