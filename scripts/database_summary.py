#!/usr/bin/env python3
# =============================================================================
# database_summary.py : one verdict a check over all database check runs
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

VERDICT = re.compile(r"^([A-Z_]+) (PASS|FAIL|N/A|REPORT): (.+)$")


def read_run(report):
    """Verdicts of one run, and the faults that make the run itself fail."""
    faults = []
    status = report.with_suffix(".status")
    log    = report.with_suffix(".log")
    if not status.exists():
        return {}, [f"{report.stem}: no exit status, the run did not end"]
    code = status.read_text().strip()
    if not report.exists():
        reasons = [line for line in log.read_text(errors="replace").splitlines() if "FAIL" in line] \
                  if log.exists() else []
        return {}, [f"{report.stem}: no report (exit {code}) " + " ".join(reasons[:2])]

    lines = report.read_text().splitlines()
    if len(lines) < 2 or not lines[1].startswith("Checks: "):
        return {}, [f"{report.stem}: report has no list of checks"]
    expected = lines[1].split()[1:]
    verdicts = {}
    for line in lines:
        match = VERDICT.match(line)
        if match:
            verdicts.setdefault(match.group(1), []).append((match.group(2), match.group(3)))
    for check in expected:
        if check not in verdicts:
            faults.append(f"{report.stem}: no {check} verdict")
    failed = any(status_word == "FAIL" for entries in verdicts.values() for status_word, _ in entries)
    if code != "0" and not failed:
        faults.append(f"{report.stem}: exit {code} without a failing verdict")
    if code == "0" and failed:
        faults.append(f"{report.stem}: exit 0 despite a failing verdict")
    return verdicts, faults


def main():
    parser = argparse.ArgumentParser(
        description="Gather the verdicts of the database check runs, one line a check")
    parser.add_argument("reports", nargs="+", type=pathlib.Path,
                        help="reports of the runs, each with its .status and .log beside it")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="summary report")
    arguments = parser.parse_args()

    checks = collections.OrderedDict()
    faults = []
    for report in arguments.reports:
        verdicts, run_faults = read_run(report)
        faults += run_faults
        for check, entries in verdicts.items():
            checks.setdefault(check, []).extend(entries)

    lines  = []
    failed = bool(faults)
    for check, entries in checks.items():
        statuses = [status for status, _ in entries]
        if "FAIL" in statuses:
            overall = "FAIL"
        elif all(status == "N/A" for status in statuses):
            overall = "N/A"
        elif "PASS" in statuses:
            overall = "PASS"
        else:
            overall = "REPORT"
        failed  = failed or overall == "FAIL"
        failing = statuses.count("FAIL")
        lines.append(f"{check} {overall}: {len(entries)} runs, {failing} failing")
        lines += [f"    {status:<6} {text}" for status, text in entries]
    for fault in faults:
        lines.append(f"RUN FAIL: {fault}")

    lines.append(f"DATABASE CHECKS {'FAIL' if failed else 'PASS'}: {len(arguments.reports)} runs")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
