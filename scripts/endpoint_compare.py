#!/usr/bin/env python3
# ============================================================================
# endpoint_compare.py    Later release held to the earlier by endpoint
# ============================================================================
# Usage: endpoint_compare.py --before FOLDER CLOCKS REPORT --after FOLDER CLOCKS REPORT
#                            [--new PATTERN ...] [--rename OLD NEW ...] [--table FILE]
# FOLDER holds endpoint_slacks.tcl's MODE_CORNER.txt, CLOCKS is the output of
# clock_tree_report.tcl and REPORT the release's sign-off report.json.
# PATTERN is a glob on endpoint pins (* and ?, brackets are literal), OLD
# and NEW are instance names. Exits 1 on any failure or unreadable input.

import argparse
import json
import re
import sys

MODES   = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
COLUMNS = "columns\tendpoint\tsetup_ns\thold_ns\tsetup_check\thold_check"

# Slack in ns. An endpoint under the floor before may lose no more than the
# tolerance. One at or above it may lose any amount but must stay at the floor,
# so a loss within the tolerance passes there too.
TOLERANCE = 0.0005
FLOOR     = 1.0

# The timer's worst slack can differ from its least endpoint slack by a few
# fs, since it sums in single precision (shift mode's 40 ns period).
WORST_AGREEMENT = 0.00001

parser = argparse.ArgumentParser()
parser.add_argument("--before", nargs=3, required=True, metavar=("FOLDER", "CLOCKS", "REPORT"))
parser.add_argument("--after", nargs=3, required=True, metavar=("FOLDER", "CLOCKS", "REPORT"))
parser.add_argument("--new", nargs="+", default=[], metavar="PATTERN")
parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
parser.add_argument("--table")
arguments = parser.parse_args()

problems = []


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def slack(text, path, number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        problems.append(("unparsed", f"{path}:{number}: slack '{text}' is no number"))
        return None


# A listing with any fault is left out of the comparison, since its failures
# would only echo the fault.
def endpoint_file(path, mode, corner):
    known = len(problems)
    ends = {}
    worst = {}
    count = None
    header = {}
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        problems.append(("missing", f"cannot read {path}: {error.strerror}"))
        return None
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if count is not None:
            problems.append(("listing", f"{path}:{number}: line after the end line"))
            break
        if kind == "endpoint" and len(fields) == 6:
            name = fields[1]
            if name in ends:
                problems.append(("listing", f"{path}:{number}: {name} listed twice"))
            ends[name] = (slack(fields[2], path, number), slack(fields[3], path, number))
        elif kind in ("mode", "corner", "database", "parasitics") and len(fields) == 2:
            header[kind] = fields[1]
        elif line == COLUMNS:
            header["columns"] = True
        elif kind == "worst" and len(fields) == 3 and fields[1] in ("setup", "hold"):
            worst[fields[1]] = slack(fields[2], path, number)
        elif kind == "end" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            problems.append(("unparsed", f"{path}:{number}: '{line[:80]}'"))

    if header.get("mode") != mode or header.get("corner") != corner:
        problems.append(("listing", f"{path}: holds mode {header.get('mode')} and corner "
                                    f"{header.get('corner')}, not {mode} {corner}"))
    if "columns" not in header:
        problems.append(("listing", f"{path}: no columns line"))
    if count is None:
        problems.append(("listing", f"{path}: no end line, the listing is cut short"))
    elif count != len(ends):
        problems.append(("listing", f"{path}: {len(ends)} endpoints listed, the end line says {count}"))
    for side, column in (("setup", 0), ("hold", 1)):
        values = [value[column] for value in ends.values() if value[column] is not None]
        if worst.get(side) is None or not values:
            problems.append(("listing", f"{path}: no worst {side}"))
        elif abs(min(values) - worst[side]) > WORST_AGREEMENT:
            problems.append(("listing", f"{path}: worst {side} {worst[side]:.6f} is not the least "
                                        f"endpoint's {min(values):.6f}"))
    if len(problems) > known:
        return None
    return {"ends": ends, "worst": worst}


def clock_figures(path):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*(PASS|FAIL)\s+(insertion|skew)_(\w+)\s+pat_clk \w+ ([\d.]+) ns", line)
                if match:
                    figures[f"pat_clk_{match.group(2)}/{match.group(3)}"] = float(match.group(4))
    except OSError as error:
        problems.append(("missing", f"cannot read {path}: {error.strerror}"))
        return {}
    if not figures:
        problems.append(("missing", f"{path}: no pat_clk insertion or skew"))
    return figures


def port_spreads(path):
    figures = {}
    try:
        with open(path) as stream:
            report = json.load(stream)
        for item in report["checks"]["clocks"]["items"]:
            match = re.match(r"([-\d.]+) ns", item["text"])
            if match and item["name"].startswith("port_skew/"):
                figures[item["name"]] = float(match.group(1))
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(("missing", f"cannot read the port spreads of {path}: {error}"))
        return {}
    if not figures:
        problems.append(("missing", f"{path}: no port_skew item"))
    return figures


def release(folder, clocks, report):
    files = {}
    for mode in MODES:
        for corner in CORNERS:
            files[mode, corner] = endpoint_file(f"{folder}/{mode}_{corner}.txt", mode, corner)
    spreads = clock_figures(clocks)
    spreads.update(port_spreads(report))
    return files, spreads


before_files, before_spreads = release(*arguments.before)
after_files, after_spreads = release(*arguments.after)


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def glob(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


patterns = [(pattern, glob(pattern)) for pattern in arguments.new]


def is_new(name):
    return any(expression.match(name) for _, expression in patterns)


renames_used = set()


def renamed(name):
    for old, new in arguments.rename:
        if name == old or name.startswith(old + "/"):
            renames_used.add(old)
            return new + name[len(old):]
    return name


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
failures = []
worst_rows = []
new_rows = []
counts = []


def fail(rule, mode, corner, name, check, old, new):
    failures.append((rule, mode, corner, name, check, old, new))


def text(value):
    return "-" if value is None else f"{value:.4f}"


for mode in MODES:
    for corner in CORNERS:
        old_file, new_file = before_files[mode, corner], after_files[mode, corner]
        if old_file is None or new_file is None:
            continue
        old_ends = {renamed(name): value for name, value in old_file["ends"].items()}
        new_ends = new_file["ends"]
        worst_hold = old_file["worst"].get("hold")
        first = len(failures)
        near = floor = added = 0

        for name, (old_setup, old_hold) in sorted(old_ends.items()):
            if name not in new_ends:
                fail("absent", mode, corner, name, "-", old_setup, None)
                continue
            if is_new(name):
                continue
            new_setup, new_hold = new_ends[name]
            for check, old, new in (("setup", old_setup, new_setup), ("hold", old_hold, new_hold)):
                if old is not None and new is None:
                    fail("check_absent", mode, corner, name, check, old, None)
                elif old is None and new is not None:
                    fail("check_new", mode, corner, name, check, None, new)
            if old_setup is None or new_setup is None:
                continue
            if old_setup < FLOOR:
                near += 1
                if new_setup < old_setup - TOLERANCE:
                    fail("setup_loss", mode, corner, name, "setup", old_setup, new_setup)
            else:
                floor += 1
                if new_setup < FLOOR and new_setup < old_setup - TOLERANCE:
                    fail("setup_floor", mode, corner, name, "setup", old_setup, new_setup)

        # Endpoints of the new patterns, whether the earlier release had them or not
        for name, (new_setup, new_hold) in sorted(new_ends.items()):
            if not is_new(name):
                if name not in old_ends:
                    fail("new_unlisted", mode, corner, name, "-", None, new_setup)
                continue
            added += 1
            verdict = "PASS"
            if new_setup is not None and new_setup < FLOOR:
                fail("new_setup", mode, corner, name, "setup", None, new_setup)
                verdict = "FAIL"
            if new_hold is not None and worst_hold is not None and new_hold < worst_hold - TOLERANCE:
                fail("new_hold", mode, corner, name, "hold", worst_hold, new_hold)
                verdict = "FAIL"
            new_rows.append((verdict, mode, corner, name, new_setup, new_hold))

        for pattern, expression in patterns:
            if not any(expression.match(name) for name in new_ends):
                fail("pattern_unmatched", mode, corner, pattern, "-", None, None)

        for check in ("setup", "hold"):
            old, new = old_file["worst"].get(check), new_file["worst"].get(check)
            if old is None or new is None:
                continue
            verdict = "PASS" if new >= old - TOLERANCE else "FAIL"
            if verdict == "FAIL":
                fail(f"worst_{check}", mode, corner, "-", check, old, new)
            worst_rows.append((verdict, mode, corner, check, old, new))

        counts.append((mode, corner, len(old_ends), len(new_ends), near, floor, added, len(failures) - first))

for old, new in arguments.rename:
    if old not in renames_used:
        problems.append(("rename", f"{old} matches no endpoint before"))


# ----------------------------------------------------------------------------
# Clock spreads
# ----------------------------------------------------------------------------
spread_rows = []
for name in sorted(before_spreads):
    old = before_spreads[name]
    new = after_spreads.get(name)
    if new is None:
        problems.append(("missing", f"{name} is missing after"))
        continue
    verdict = "PASS" if new <= old + TOLERANCE else "FAIL"
    if verdict == "FAIL":
        fail("spread", "-", "-", name, "-", old, new)
    spread_rows.append((verdict, name, old, new))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
lines = [f"Endpoints of {arguments.after[0]} against {arguments.before[0]}: slack in ns, loss in ps, "
         f"tolerance {TOLERANCE * 1000:g} ps, floor {FLOOR:g} ns", ""]

lines.append("Endpoints by mode and corner (near: under the floor before)")
lines.append(f"{'mode':<6} {'corner':<16} {'before':>7} {'after':>7} {'near':>6} {'floor':>7} {'new':>5} {'failed':>7}")
for mode, corner, old, new, near, floor, added, failed in counts:
    lines.append(f"{mode:<6} {corner:<16} {old:>7} {new:>7} {near:>6} {floor:>7} {added:>5} {failed:>7}")

lines += ["", "Worst slack"]
lines.append(f"{'result':<6} {'mode':<6} {'corner':<16} {'check':<6} {'before':>10} {'after':>10}")
for verdict, mode, corner, check, old, new in worst_rows:
    lines.append(f"{verdict:<6} {mode:<6} {corner:<16} {check:<6} {old:>10.4f} {new:>10.4f}")

lines += ["", "Clock insertion and skew, port register spreads"]
width = max([len(row[1]) for row in spread_rows] + [6])
lines.append(f"{'result':<6} {'figure':<{width}} {'before':>10} {'after':>10}")
for verdict, name, old, new in spread_rows:
    lines.append(f"{verdict:<6} {name:<{width}} {old:>10.4f} {new:>10.4f}")

if new_rows:
    lines += ["", "New endpoints"]
    width = max(len(row[3]) for row in new_rows)
    lines.append(f"{'result':<6} {'mode':<6} {'corner':<16} {'endpoint':<{width}} {'setup':>10} {'hold':>10}")
    for verdict, mode, corner, name, new_setup, new_hold in new_rows:
        lines.append(f"{verdict:<6} {mode:<6} {corner:<16} {name:<{width}} {text(new_setup):>10} {text(new_hold):>10}")

if failures:
    lines += ["", "Failures"]
    width = max(len(row[3]) for row in failures)
    lines.append(f"{'result':<6} {'rule':<17} {'mode':<6} {'corner':<16} {'endpoint':<{width}} {'check':<6} "
                 f"{'before':>10} {'after':>10} {'loss':>9}")
    for rule, mode, corner, name, check, old, new in failures:
        loss = f"{(old - new) * 1000:9.2f}" if old is not None and new is not None else f"{'-':>9}"
        lines.append(f"{'FAIL':<6} {rule:<17} {mode:<6} {corner:<16} {name:<{width}} {check:<6} "
                     f"{text(old):>10} {text(new):>10} {loss}")

if problems:
    lines += ["", "Inputs"]
    lines += [f"{'FAIL':<6} {key:<17} {problem}" for key, problem in problems]

print("\n".join(lines))
if arguments.table:
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

if failures or problems:
    print(f"endpoint_compare: FAIL, {len(failures)} failures, {len(problems)} input problems")
    sys.exit(1)
print(f"endpoint_compare: PASS, {sum(row[3] for row in counts)} endpoints over {len(counts)} modes and corners")
