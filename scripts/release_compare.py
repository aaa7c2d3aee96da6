#!/usr/bin/env python3
# ============================================================================
# release_compare.py    Release 1.1 held to release 1.0's figures
# ============================================================================
# Usage: release_compare.py --before REPORT PATHS CLOCKS --after REPORT PATHS CLOCKS
#                           [--table FILE]
# REPORT is a sign-off report.json, PATHS the output of timing_paths.tcl and
# CLOCKS that of clock_tree_report.tcl. Exits 1 when a figure of the second
# release is worse than the first's, or when a figure is missing.

import argparse
import json
import re
import sys

TOLERANCE = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=3, required=True, metavar=("REPORT", "PATHS", "CLOCKS"))
parser.add_argument("--after", nargs=3, required=True, metavar=("REPORT", "PATHS", "CLOCKS"))
parser.add_argument("--table")
arguments = parser.parse_args()


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def report_figures(path):
    with open(path) as stream:
        report = json.load(stream)
    figures = {}
    for name in ("setup_slack_ns", "hold_slack_ns", "power_mw", "leakage_power_mw"):
        if name in report["figures"]:
            figures[name] = report["figures"][name]
    for name, value in report["figures"].items():
        if re.match(r"(setup|hold)_slack_(func|shift)_", name):
            figures[name] = value
    for check in ("clocks", "ir"):
        for item in report["checks"].get(check, {}).get("items", []):
            match = re.match(r"([-\d.]+) (ns|%)", item["text"])
            if match and (item["name"].startswith("port_skew/") or item["name"].startswith("drop/")):
                figures[item["name"]] = float(match.group(1))
    return figures


def path_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[0] not in ("func", "shift"):
                continue
            mode, corner, key, check, slack = fields[:5]
            if slack == "none":
                continue
            figures[f"path/{mode}/{corner.split('_')[0]}/{key}/{check}"] = float(slack)
    return figures


def clock_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(PASS|FAIL)\s+(insertion|skew)_(\w+)\s+pat_clk \w+ ([\d.]+) ns", line)
            if match:
                figures[f"pat_clk_{match.group(2)}/{match.group(3)}"] = float(match.group(4))
    return figures


def read(report, paths, clocks):
    figures = {}
    for reader, path in ((report_figures, report), (path_figures, paths), (clock_figures, clocks)):
        try:
            found = reader(path)
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"release_compare: cannot read {path}: {error}")
        if not found:
            sys.exit(f"release_compare: no figure in {path}")
        figures.update(found)
    return figures


before = read(*arguments.before)
after = read(*arguments.after)


# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------
# Slacks may not fall, spreads, insertion, skew and drop may not rise. Power
# is listed without a bar, since the spare cells add their leakage.
def direction(name):
    if name.startswith(("port_skew/", "pat_clk_", "drop/")):
        return "at most"
    if name in ("power_mw", "leakage_power_mw"):
        return ""
    return "at least"


PATH_KEYS = ("worst", "grant_to_queue", "halt_cause", "halt_count", "halt_engine_", "halt_issue_")
rows = []
failed = []
for name in sorted(before):
    if name.startswith("path/") and not any(f"/{key}" in name for key in PATH_KEYS):
        continue
    bar = direction(name)
    if name not in after:
        failed.append(f"{name}: missing in the second release")
        continue
    old, new = before[name], after[name]
    verdict = "listed"
    if bar == "at least":
        verdict = "held" if new >= old - TOLERANCE else "worse"
    elif bar == "at most":
        verdict = "held" if new <= old + TOLERANCE else "worse"
    if verdict == "worse":
        failed.append(f"{name}: {old:.4f} before, {new:.4f} after")
    rows.append((name, old, new, verdict))

width = max(len(row[0]) for row in rows)
results = {"held": "PASS", "worse": "FAIL", "listed": "INFO"}
lines = [f"{'result':<6} {'figure':<{width}}  {'before':>10}  {'after':>10}"]
for name, old, new, verdict in rows:
    lines.append(f"{results[verdict]:<6} {name:<{width}}  {old:>10.4f}  {new:>10.4f}")
print("\n".join(lines))
if arguments.table:
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

if failed:
    print(f"release_compare: {len(failed)} figures worse: " + "; ".join(failed))
    sys.exit(1)
print(f"release_compare: {len(rows)} figures, none worse")
