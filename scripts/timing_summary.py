#!/usr/bin/env python3
# ============================================================================
# timing_summary.py    Timing summary document from a sign-off run
# ============================================================================
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KINDS = ("slow", "typ", "fast")
KIND_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
SIDES = ("setup", "hold", "recovery", "removal")

# Port interfaces: mode, direction, ports, key of the path session
INTERFACES = [
    ("Site drive",  "func",  "output", ["site*_cle", "site*_ale", "site*_dq[*]"], "site_drive"),
    ("Site return", "func",  "input",  ["site*_dq[*]"], "site_return"),
    ("Host in",     "func",  "input",  ["host_rxd[*]", "host_rx_valid"], "host_in"),
    ("Host out",    "func",  "output", ["host_txd[*]", "host_tx_valid"], "host_out"),
    ("Shift in",    "shift", "input",  ["site*_dq[*]", "host_rxd[*]", "host_rx_valid"], "shift_in"),
    ("Shift out",   "shift", "output", ["site*_cle", "site*_ale", "site*_dq[*]", "host_txd[*]",
                                        "host_tx_valid"], "shift_out"),
]

ALLOCATION = [
    ("queue_to_bank",     "Queue heads and requests to the bank input registers"),
    ("allocator_to_bank", "Allocator state to the bank input registers"),
    ("grant_to_queue",    "Requests through the grants back into the queues"),
    ("allocator_state",   "Requests to W, the rotation and the record counts"),
    ("bank_pins",         "Bank input registers to the bank macro pins"),
]

HALT = [
    ("halt_count", "W to the capacity halt register"),
    ("halt_cause", "Every cause (W, drain fills, T2, DRAIN_T) to the halt register"),
]

# What in the testbench exercises each exception. A pattern that is no
# longer found is not cited, and an exception without an entry stops the
# script, so that a new exception gets its evidence named here. {pin} takes
# the pin that the exception's pattern matched.
COVERAGE = [
    ("blida_tpe_func.sdc", r"set_case_analysis 0 \[get_ports test_mode\]",
     "The testbench holds test_mode low in every run",
     [("tb/blida_tpe_tb.sv", r"test_mode\s*=\s*0;")]),
    ("blida_tpe_func.sdc", r"set_case_analysis 0 \[get_ports scan_en\]",
     "The testbench holds scan_en low in every run",
     [("tb/blida_tpe_tb.sv", r"scan_en\s*=\s*0;")]),
    ("blida_tpe_func.sdc", r"-from \[get_ports rst_n\]",
     "The resets run pulses rst_n at random points of traffic and checks the outputs "
     "and registers after release",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic pulse_rst_n"),
      ("tb/blida_tpe_tb_runs.svh", r"task automatic check_clean_after_reset")]),
    ("blida_tpe_func.sdc", r"-from \[get_clocks ret_clk\] -to \[get_clocks pat_clk\]",
     "The alignment run drifts the ret_clk phase across pat_clk, and every record "
     "read from the log is checked against the model",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic drift_within"),
      ("tb/blida_tpe_tb.sv", r'fail\(\$sformatf\("log %0d reads')]),
    ("blida_tpe_func.sdc", r"-from \[get_clocks pat_clk\] -to \[get_clocks ret_clk\]",
     "The resets run asserts the pattern soft reset in traffic and checks the sites "
     "after it",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic soft_reset_traffic"),
      ("tb/blida_tpe_tb_runs.svh", r"task automatic check_clean_after_reset")]),
    ("blida_tpe_func.sdc", r"-from \[get_clocks host_clk\] -to \[get_clocks pat_clk\]",
     "The host run sends back-to-back packets and checks every register read, at one "
     "fixed phase between host_clk and pat_clk",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic run_host"),
      ("tb/blida_tpe_tb.sv", r'fail\(\$sformatf\("register %04h %s reads')]),
    ("blida_tpe_func.sdc", r"-from \[get_clocks pat_clk\] -to \[get_clocks host_clk\]",
     "The drain run checks every drained page address and the host run every read "
     "answer, at one fixed phase between the clocks",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic run_drain"),
      ("tb/blida_tpe_tb.sv", r'fail\(\$sformatf\("drain %0d entry %0d is')]),
    ("blida_tpe_func.sdc", r"-from \[get_clocks host_clk\] -to \[get_clocks ret_clk\]",
     "The resets run asserts the return soft reset in traffic and checks the sites "
     "after it",
     [("tb/blida_tpe_tb_runs.svh", r"task automatic soft_reset_traffic")]),
    ("blida_tpe_func.sdc", r"set_false_path -hold -from \[get_ports scan_en\]",
     "Read by the flow only", []),
    ("blida_tpe_shift.sdc", r"set_case_analysis 1 \[get_ports (test_mode|scan_en|rst_n)\]",
     "No check in tb/ covers it. The scan shift simulation shifts every chain "
     "with the pin held at 1",
     [("scripts/scan_shift_sim.sv", r"logic\s+{pin}\s*=\s*1'b1")]),
]

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")


def fail(message):
    sys.exit(f"timing_summary: {message}")


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def at_commit(commit, path):
    return git("show", f"{commit}:{path}")


def kind_of(corner):
    for kind in KINDS:
        if corner.startswith(kind):
            return kind
    fail(f"corner {corner} is neither slow, typical nor fast")


def ns(value, estimated=False):
    if value is None:
        return "none"
    text = f"{value:+.3f}"
    return text + " (e)" if estimated else text


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, character):
    return f"{text}\n{character * len(text)}"


# ============================================================================
# Inputs
# ============================================================================
def read_tsv(path):
    if not path.exists():
        fail(f"no {path}")
    rows = [line.rstrip("\n").split("\t") for line in path.open()]
    if not rows or rows[-1][0] != "end":
        fail(f"{path} is incomplete")
    return rows


def read_rows(path, pattern):
    if not path.exists():
        fail(f"no {path}")
    rows = {}
    for line in path.open():
        match = re.match(pattern, line.rstrip("\n"))
        if match:
            rows[match.group(2)] = (match.group(1), match.group(3))
    if not rows:
        fail(f"{path} holds no result rows")
    return rows


def need(rows, key, source):
    if key not in rows:
        fail(f"{source} has no {key}")
    return rows[key]


def parse_number(text, pattern, source):
    match = re.search(pattern, text)
    if not match:
        fail(f"cannot read '{pattern}' in {source}: {text}")
    return match


# ============================================================================
# Sign-off timing of one mode and corner
# ============================================================================
class Timing:
    def __init__(self, folder):
        self.rows = read_tsv(folder / "sta.tsv")
        self.folder = folder
        self.clocks_of = {}
        self.sinks = {}
        self.delays = {}
        self.calls = []
        for row in self.rows:
            if row[0] == "sink":
                clock, pin, arrival = row[1], row[2], float(row[3])
                self.clocks_of.setdefault(pin.rsplit("/", 1)[0], []).append((clock, pin))
                self.sinks.setdefault(clock, []).append((pin, arrival))
            elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                words = row[1:]
                value = float(words[1])
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
                port = words[-1].removeprefix("ports:")
                direction = "input" if row[1] == "set_input_delay" else "output"
                for side in sides:
                    self.delays.setdefault((port, direction), {})[side] = (value, clock)
            elif row[0] == "call":
                self.calls.append((row[1], row[2]))

    def register_clock(self, pin):
        instance = pin.rsplit("/", 1)[0]
        clocks = sorted({clock for clock, _ in self.clocks_of.get(instance, [])})
        if not clocks:
            fail(f"{self.folder}: no clock reaches the register of {pin}")
        return "+".join(clocks)

    # Setup and hold by the timer's path groups, whose first path in each
    # report is the worst, and recovery and removal by the reset pin's clock
    def worst_by_group(self):
        worst = {}
        for side in ("setup", "hold"):
            path = self.folder / f"{side}.rpt"
            if not path.exists():
                fail(f"no {path}")
            blocks = path.read_text().split("Startpoint:")[1:]
            if not blocks:
                fail(f"{path} holds no path")
            for block in blocks:
                group = re.search(r"Path Group: (.+)", block)
                slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
                if not group or not slack:
                    fail(f"{path} holds a path without group or slack")
                group = group.group(1).strip()
                if group == "asynchronous":
                    continue
                key = (group, side)
                worst[key] = min(worst.get(key, float(slack.group(1))), float(slack.group(1)))
        for row in self.rows:
            if row[0] != "slack" or row[2] not in ("recovery", "removal"):
                continue
            key = (self.register_clock(row[5]), row[2])
            worst[key] = min(worst.get(key, float(row[4])), float(row[4]))
        return worst

    # Arrivals at register clock pins by clock, lockup latch enables aside
    def arrivals(self):
        found = {}
        for clock, sinks in self.sinks.items():
            values = [arrival for pin, arrival in sinks if not re.search(r"/GATE(_N)?$", pin)]
            if values:
                found[clock] = (min(values), max(values), sum(values) / len(values), len(values))
        return found

    def libraries(self):
        text = (self.folder / "sta.tcl").read_text()
        match = re.search(r"set ::so::libs \[list (.*)\]", text)
        if not match:
            fail(f"{self.folder}/sta.tcl names no Liberty files")
        return [Path(name).name for name in re.findall(r'"([^"]+)"', match.group(1))]


# ============================================================================
# Sections
# ============================================================================
def views_section(timing, corners, macros, estimated):
    rows = []
    for corner in corners:
        libraries = timing[("func", corner)].libraries()
        cells = [name for name in libraries if name.startswith("sg13g2_stdcell")]
        pads = [name for name in libraries if name.startswith("sg13g2_io")]
        memories = []
        for macro in macros:
            views = [name for name in libraries if name.startswith(macro + "_")]
            if not views:
                estimated.add(kind_of(corner))
                memories.append(f"{macro}: none")
                continue
            view = views[0][len(macro) + 1:].removesuffix(".lib")
            if kind_of(view) != kind_of(corner):
                estimated.add(kind_of(corner))
            memories.append(view)
        if not cells or not pads:
            fail(f"corner {corner} has no cell or pad view")
        rows.append((corner, cells[0].removeprefix("sg13g2_stdcell_").removesuffix(".lib"),
                     pads[0].removeprefix("sg13g2_io_").removesuffix(".lib"),
                     ", ".join(sorted(set(memories)))))
    return rows


def slack_section(timing, mode, corners, report, estimated):
    by_corner = {corner: timing[(mode, corner)].worst_by_group() for corner in corners}
    for corner in corners:
        for side in ("setup", "hold"):
            worst = min(value for (group, check), value in by_corner[corner].items() if check == side)
            recorded = report["figures"].get(f"{side}_slack_{mode}_{corner}_ns")
            # The path listing rounds to 0.1 ps and the report to five
            # digits, so the two may differ by half a step and a little more.
            if recorded is None or abs(recorded - worst) > 6e-5:
                fail(f"{mode} {corner}: worst {side} {worst} against the report's {recorded}")
    clocks = sorted({clock for values in by_corner.values() for clock, _ in values},
                    key=lambda name: (name == "path delay", name))
    rows = []
    for clock in clocks:
        for side in SIDES:
            values = [by_corner[corner].get((clock, side)) for corner in corners]
            if all(value is None for value in values):
                continue
            if any(value is None for value in values):
                fail(f"{mode}: {side} of {clock} is missing at a corner")
            label = "``set_max_delay``" if clock == "path delay" else f"``{clock}``"
            rows.append([label, side] +
                        [ns(value, kind_of(corner) in estimated) for value, corner in zip(values, corners)])
    return rows


def capture_section(capture, corners, estimated):
    branches = []
    for key in capture:
        match = re.match(r"(setup|hold)_(pat|ret|host)_(pat|ret|host)_(\w+)$", key)
        if match and (match.group(2), match.group(3)) not in branches:
            branches.append((match.group(2), match.group(3)))
    timed = sorted({key.rsplit("_", 1)[1] for key in capture if key.startswith("hold_all_")})
    for kind in ("slow", "fast"):
        if kind not in timed:
            fail(f"the capture report has no {kind} corner")
    rows = []

    def value(key):
        result, text = need(capture, key, "capture report")
        if text == "no path":
            return None
        return float(parse_number(text, r"([+-]\d+\.\d+) ns", key).group(1))

    for source, target in branches:
        for side in ("setup", "hold"):
            cells = []
            for corner in corners:
                kind = kind_of(corner)
                if kind not in timed:
                    cells.append("not timed")
                    continue
                cells.append(ns(value(f"{side}_{source}_{target}_{kind}"),
                                kind in estimated))
            if all(cell == "none" for cell in cells if cell != "not timed"):
                continue
            rows.append([f"{source} to {target}", side] + cells)
    for side in ("setup", "hold"):
        cells = []
        for corner in corners:
            kind = kind_of(corner)
            if kind not in timed:
                cells.append("not timed")
                continue
            cells.append(ns(value(f"{side}_all_{kind}"), kind in estimated))
        rows.append(["whole chip", side] + cells)
    return rows, timed


def read_paths(path):
    if not path.exists():
        fail(f"no {path}")
    paths = {}
    for line in path.open():
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5 or fields[0] == "mode":
            continue
        mode, corner, key, side, slack = fields[:5]
        paths[(mode, corner, key, side)] = (None if slack == "none" else float(slack), fields[5:])
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def path_value(paths, mode, corner, key, side):
    if (mode, corner, key, side) not in paths:
        fail(f"the path report has no {side} of {key} in {mode} at {corner}")
    return paths[(mode, corner, key, side)][0]


def limit_of(limits, port_patterns, mode, key):
    found = None
    for entry in limits.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key not in entry:
            continue
        name = entry.get("name", "*")
        if all(fnmatch.fnmatchcase(pattern.replace("[*]", ""), name) or name == "*"
               for pattern in port_patterns):
            found = entry[key]
    if found is None:
        fail(f"no {key} limit for {port_patterns} in {mode}")
    return found


def delays_of(timing, patterns, direction):
    values = {"min": set(), "max": set()}
    clocks = set()
    for (port, kind), sides in timing.delays.items():
        if kind != direction:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*")) for pattern in patterns):
            continue
        for side, (value, clock) in sides.items():
            values[side].add(value)
            clocks.add(clock)
    if not values["min"] or not values["max"]:
        fail(f"no {direction} delay on {patterns}")
    return values, clocks


def span(values):
    low, high = min(values), max(values)
    return f"{low:g}" if low == high else f"{low:g} to {high:g}"


# ============================================================================
# Exceptions
# ============================================================================
def exceptions_of(commit, sdc_path, called):
    lines = at_commit(commit, sdc_path).split("\n")
    name = Path(sdc_path).name
    found = []
    section = ""
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if re.match(r"#\s*=+$", text):
            if number + 1 < len(lines) and re.match(r"#\s*=+$", lines[number + 1].strip()):
                section = lines[number].strip().lstrip("#").strip()
            continue
        command = text.split(" ", 1)[0]
        if command not in EXCEPTIONS:
            continue
        # Nearest comment block above, across commands of the same group
        above = number - 2
        while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
            above -= 1
        while above >= 0 and not lines[above].strip():
            above -= 1
        comment = []
        while above >= 0 and lines[above].strip().startswith("#") and not re.match(r"#\s*=+$", lines[above].strip()):
            comment.insert(0, lines[above].strip().lstrip("#").strip())
            above -= 1
        if comment and comment[0] == section:
            comment = comment[1:]
        found.append({"file": name, "line": number, "text": text, "section": section,
                      "reason": " ".join(comment), "active": (name, number) in called})
    return found


def section_leads(commit, sdc_path):
    lines = [line.strip() for line in at_commit(commit, sdc_path).split("\n")]
    leads = {}
    for index in range(len(lines) - 2):
        if re.match(r"#\s*=+$", lines[index]) and re.match(r"#\s*=+$", lines[index + 2]):
            section = lines[index + 1].lstrip("#").strip()
            block = []
            for line in lines[index + 3:]:
                if not line.startswith("#") or re.match(r"#\s*=+$", line):
                    break
                block.append(line.lstrip("#").strip())
            leads[section] = " ".join(block)
    return leads


def evidence(commit, exception):
    for file, pattern, text, places in COVERAGE:
        match = re.search(pattern, exception["text"]) if file == exception["file"] else None
        if match:
            cited = []
            for path, search in places:
                if match.groups():
                    search = search.replace("{pin}", match.group(1))
                cited.extend(grep(commit, path, search)[:1])
            return text, cited
    fail(f"{exception['file']}:{exception['line']} has no entry in COVERAGE: {exception['text']}")


def grep(commit, path, search):
    result = subprocess.run(["git", "-C", str(ROOT), "grep", "-n", "-E", "-e", search, commit, "--", path],
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail(f"git grep {search}: {result.stderr.strip()}")
    return [":".join(hit.split(":", 3)[1:3]) for hit in result.stdout.splitlines()]


# ============================================================================
# Document
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Writes doc/timing_summary.rst from a sign-off run")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that the run was made from")
    parser.add_argument("--signoff", required=True, type=Path, help="the run's output folder")
    parser.add_argument("--clock-tree", required=True, type=Path, help="output of scripts/clock_tree_report.tcl")
    parser.add_argument("--capture", required=True, type=Path, help="output of scripts/capture_timing.tcl")
    parser.add_argument("--paths", required=True, type=Path, help="output of scripts/timing_paths.tcl")
    parser.add_argument("--config", default="signoff/blida_tpe.toml")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--release", help="release that the run signs off, named in the title")
    arguments = parser.parse_args()
    commit = git("rev-parse", "--short", arguments.commit + "^{commit}").strip()

    config = tomllib.loads(at_commit(commit, arguments.config))
    limits = tomllib.loads(at_commit(commit, config["include"]))
    modes = [(mode["name"], mode["sdc"]) for mode in config["mode"]]
    corners = [corner["name"] for corner in config["corner"]]
    corners.sort(key=lambda corner: KINDS.index(kind_of(corner)))
    macros = [macro["name"] for macro in config.get("macro", [])]
    if [kind_of(corner) for corner in corners] != list(KINDS):
        fail(f"the corners {corners} are not one slow, one typical and one fast")
    for needed in ("func", "shift"):
        if needed not in [name for name, _ in modes]:
            fail(f"no {needed} mode in {arguments.config}")

    report_path = arguments.signoff / "report.json"
    if not report_path.exists():
        fail(f"no {report_path}")
    report = json.loads(report_path.read_text())
    timing = {(mode, corner): Timing(arguments.signoff / "timing" / mode / corner)
              for mode, _ in modes for corner in corners}
    clock_tree = read_rows(arguments.clock_tree, r"^(PASS|FAIL|INFO)\s+(\S+)\s+(.*)$")
    capture = read_rows(arguments.capture, r"^(PASS|FAIL|INFO)\s+(\S+)\s+(.*)$")
    paths = read_paths(arguments.paths)

    estimated = set()
    view_rows = views_section(timing, corners, macros, estimated)
    corner_heads = [KIND_NAMES[kind_of(corner)] for corner in corners]
    out = []

    def say(text=""):
        out.append(text)

    def paragraph(text):
        out.append(textwrap.fill(text, width=78, break_on_hyphens=False))
        out.append("")

    # ------------------------------------------------------------------------
    # Title and run
    # ------------------------------------------------------------------------
    say(".. " + "=" * 76)
    name = arguments.output.name if arguments.output else "timing_summary.rst"
    say(f".. {name}    Timing summary of a sign-off run")
    say(".. " + "=" * 76)
    say(f".. Generated by scripts/timing_summary.py from sign-off run {arguments.run}")
    say(f".. (commit {commit}). Edit the script and run it again, not this file.")
    say()
    title = "Blida-TPE timing summary"
    if arguments.release:
        title += f", release {arguments.release}"
    say(heading(title, "="))
    say()
    verdict = report.get("verdict")
    if verdict is None:
        fail("the report has no verdict")
    paragraph(f"Blida-TPE is timed flat, with the ten SRAMs by their Liberty views, in the "
              f"functional mode at 100 MHz and in the scan shift mode at 25 MHz. The "
              f"project's capture script times scan capture at 25 MHz. This summary is "
              f"made from sign-off run {arguments.run} of commit {commit}"
              + (f" (release {arguments.release}, configuration {arguments.config})"
                 if arguments.release else "")
              + f", whose verdict "
              f"was {verdict}, and file and line references are to that commit. Slacks "
              f"are in ns, with extracted parasitics, 5% derates and the constraints' "
              f"uncertainty. A figure marked (e) rests on a typical-only or missing memory "
              f"view and is an estimate.")

    # ------------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------------
    say(heading("1. Corners and views", "-"))
    say()
    paragraph("Each corner was timed with the cell, pad and memory views in the following "
              "table.")
    say(table(["Corner", "Cells", "Pads", "Memories"], view_rows))
    say()
    if estimated:
        paragraph("Figures at the " + " and ".join(KIND_NAMES[kind] for kind in sorted(estimated)) +
                  " corner rest on a memory view of another corner and are estimates.")
    else:
        paragraph("Every memory had the kit's own view of each corner, so no figure below "
                  "is an estimate. Note that the kit's fast memory views are characterized "
                  "at -55 C, against -40 C for the cells and pads.")

    # ------------------------------------------------------------------------
    # Slack by clock
    # ------------------------------------------------------------------------
    say(heading("2. Slack by clock", "-"))
    say()
    paragraph("Setup and hold are given for each of the timer's path groups in sign-off's "
              "path reports. A group is the capturing clock, outputs count under the "
              "clock of their output delay, and the crossings and the reset input that "
              "the constraints bound by set_max_delay form a group of their own. Recovery and removal are "
              "given by the clock of the register whose reset pin ends the path. The "
              "shift mode has no reset check, since it holds rst_n inactive. The worst "
              "slack of each group and check is listed in the following tables.")
    for mode, title in (("func", "Functional mode"), ("shift", "Shift mode")):
        say(f"**{title}**")
        say()
        say(table(["Group", "Check"] + corner_heads, slack_section(timing, mode, corners, report, estimated)))
        say()
    capture_rows, capture_timed = capture_section(capture, corners, estimated)
    say("**Capture mode**")
    say()
    paragraph("scripts/capture_timing.tcl times capture with one 25 MHz clock on every "
              "branch through the test muxes. Its paths between branches and its "
              "whole-chip figures are listed in the following table.")
    say(table(["Branches", "Check"] + corner_heads, capture_rows))
    say()
    missing = [KIND_NAMES[kind_of(corner)] for corner in corners if kind_of(corner) not in capture_timed]
    if missing:
        paragraph(f"The capture script has views for the "
                  f"{' and '.join(KIND_NAMES[kind] for kind in KINDS if kind in capture_timed)} "
                  f"corners only, so capture is not timed at the {' and '.join(missing)} corner.")

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    say(heading("3. Port budgets", "-"))
    say()
    paragraph("Each interface is listed with its limit from the specification, the "
              "delays that its mode's constraints set (minimum / maximum, in ns), and "
              "the worst slack of its port paths from scripts/timing_paths.tcl. The "
              "window is the range of outside delays that every corner still meets, "
              "from the constraint's minimum less the worst hold slack to its maximum "
              "plus the worst setup slack, and the limit is met where it lies inside "
              "the window.")
    port_rows = []
    for name, mode, direction, patterns, key in INTERFACES:
        limit = limit_of(limits, patterns, mode, f"{direction}_ns")
        values, clocks = delays_of(timing[(mode, corners[0])], patterns, direction)
        setups = [path_value(paths, mode, corner, key, "setup") for corner in corners]
        holds = [path_value(paths, mode, corner, key, "hold") for corner in corners]
        if any(value is None for value in setups + holds):
            fail(f"{name}: a corner has no port path")
        low = min(values["min"]) - min(holds)
        high = min(values["max"]) + min(setups)
        port_rows.append([name, ", ".join(f"``{clock}``" for clock in sorted(clocks)),
                          f"{limit[0]:g} / {limit[1]:g}", f"{span(values['min'])} / {span(values['max'])}"]
                         + [ns(value, kind_of(corner) in estimated) for value, corner in zip(setups, corners)]
                         + [ns(value, kind_of(corner) in estimated) for value, corner in zip(holds, corners)]
                         + [f"{low:.2f} to {high:.2f}",
                            "yes" if low <= limit[0] and high >= limit[1] else "no"])
    say(table(["Interface", "Clock", "Limit", "Delay", "Setup slow", "typical", "fast",
               "Hold slow", "typical", "fast", "Window", "Limit in window"], port_rows))
    say()
    reset = [path_value(paths, "func", corner, "reset", "setup") for corner in corners]
    if any(value is None for value in reset):
        fail("rst_n has no bounded path at some corner")
    spares = [f"{value:.3f} ns at the {head}" for value, head in zip(reset, corner_heads)]
    paragraph("The asynchronous rst_n has no port budget. Its assertion is bounded by a "
              "maximum delay of one period, which leaves " + ", ".join(spares[:-1]) +
              " and " + spares[-1] + " corner to spare.")

    # ------------------------------------------------------------------------
    # Clock trees
    # ------------------------------------------------------------------------
    say(heading("4. Clock trees", "-"))
    say()
    paragraph("The clock arrivals at the register clock pins, as sign-off reads them, are "
              "listed by clock in the following table, in ns from the clock's pad. "
              "Insertion is the latest arrival, and spread is the latest less the "
              "earliest. Lockup latch enables, which the scan chains place at branch ends, "
              "are left out. In the shift mode pat_clk also reaches the return and host "
              "branches through the test muxes.")
    tree_rows = []
    for mode, _ in modes:
        for corner in corners:
            for clock, (early, late, mean, count) in sorted(timing[(mode, corner)].arrivals().items()):
                tree_rows.append([mode, KIND_NAMES[kind_of(corner)], f"``{clock}``", count,
                                  f"{early:.3f}", f"{mean:.3f}", f"{late:.3f}", f"{late - early:.3f}"])
    if not tree_rows:
        fail("sign-off's timing holds no clock arrivals")
    say(table(["Mode", "Corner", "Clock", "Pins", "Earliest", "Mean", "Insertion", "Spread"], tree_rows))
    say()
    paragraph("scripts/clock_tree_report.tcl measures pat_clk against the specification's "
              "targets at nominal delay, memory clock pins included. Its figures are "
              "listed in the following table.")
    own_rows = []
    for kind in ("slow", "fast"):
        result, text = need(clock_tree, f"insertion_{kind}", "clock tree report")
        insertion = parse_number(text, r"insertion (\d+\.\d+) ns, limit (\d+\.\d+)", "clock tree report")
        skew_result, skew_text = need(clock_tree, f"skew_{kind}", "clock tree report")
        skew = parse_number(skew_text, r"skew (\d+\.\d+) ns over (\d+) sinks.*limit (\d+\.\d+)", "clock tree report")
        own_rows.append([KIND_NAMES[kind], f"{insertion.group(1)} ({insertion.group(2)})", result,
                         f"{skew.group(1)} ({skew.group(3)})", skew_result, skew.group(2)])
    say(table(["Corner", "Insertion (limit)", "Result", "Skew (limit)", "Result", "Sinks"], own_rows))
    say()
    paragraph("Sign-off holds the registers on port paths to the mean arrival of their "
              "clock. The largest distance from the mean, its bar and the registers over "
              "it are listed in the following table.")
    spread_rows = []
    for item in report["checks"]["clocks"]["items"]:
        match = re.match(r"port_skew/(\w+)/(\w+)/(\w+)$", item["name"])
        if not match:
            continue
        value = parse_number(item["text"], r"^(\S+) ns \(at most (\S+)\).*?(\d+) of (\d+) port registers over",
                             item["name"])
        spread_rows.append([match.group(1), KIND_NAMES[kind_of(match.group(2))], f"``{match.group(3)}``",
                            f"{float(value.group(1)):.3f}", value.group(2), f"{value.group(3)} of {value.group(4)}",
                            item["status"]])
    if not spread_rows:
        fail("the report has no port-register spread")
    say(table(["Mode", "Corner", "Clock", "Spread", "Bar", "Over", "Result"], spread_rows))
    say()

    # ------------------------------------------------------------------------
    # Allocation and halt
    # ------------------------------------------------------------------------
    say(heading("5. Allocation path", "-"))
    say()
    paragraph("The allocator grants the merge queues' head records in one cycle. The path "
              "runs from the queues' request and head registers through the rank and "
              "select logic of the crossbar into the registers in front of each capture "
              "bank, and the grants return to the queues in the same cycle. The bank "
              "input registers write their macro at the next edge. The functional-mode "
              "slack of each part is listed in the following table.")
    say(table(["Path", "Check"] + corner_heads, path_rows(paths, ALLOCATION, corners, estimated)))
    say()
    say(heading("6. Halt path", "-"))
    say()
    engines = sorted({key for (mode, corner, key, side) in paths if key.startswith("halt_engine_")})
    if len(engines) != 4:
        fail(f"the path report has {len(engines)} engines on the halt path")
    halt = list(HALT)
    for engine in engines:
        site = engine.rsplit("_", 1)[1]
        halt.append((engine, f"Halt register to engine {site}'s halt register"))
        halt.append((f"halt_issue_{site}", f"Engine {site}'s halt register into its issue logic"))
    multicycle = [exception for mode, sdcs in modes for sdc in sdcs
                  for exception in exceptions_of(commit, sdc, set())
                  if exception["text"].startswith("set_multicycle_path")]
    halt_bench = grep(commit, "tb/", r"expected halt edge %0d \+ 3")
    paragraph("Every site must stop within 5 cycles of W passing T2. W is compared with "
              "T2 in the capacity controller and registered there, the halt is registered "
              "again beside each engine, and the last vector issues one edge later. " +
              ("No constraint file holds a multicycle path, so every stage is timed in "
               "one cycle, as the following table lists." if not multicycle else
               f"The constraints hold {len(multicycle)} multicycle paths, which section 7 "
               f"lists.") +
              (f" The testbench checks the edge of every site's last vector against the "
               f"halt ({', '.join(halt_bench)})." if halt_bench else
               " No check in tb/ covers the edge of the last vector."))
    say(table(["Path", "Check"] + corner_heads, path_rows(paths, halt, corners, estimated)))
    say()

    # ------------------------------------------------------------------------
    # Exceptions
    # ------------------------------------------------------------------------
    say(heading("7. Timing exceptions", "-"))
    say()
    count = len(grep(commit, "tb/", r"\bassert\b"))
    paragraph((f"The testbench holds {count} assertion statements, and none names an "
               f"exception." if count else
               "The testbench holds no assertion statement, so no exception is proven by "
               "an assertion.") +
              " The entries name the runs and checks of the testbench that exercise each "
              "exception. They check function and bound no delay. Every exception in the "
              "two constraint files is listed in the following table, with the comment "
              "that gives its reason.")
    rows = []
    shared = []
    for mode, sdcs in modes:
        called = {(Path(site.rsplit(":", 1)[0]).name, int(site.rsplit(":", 1)[1]))
                  for command, site in timing[(mode, corners[0])].calls if ":" in site}
        for sdc in sdcs:
            found = exceptions_of(commit, sdc, called)
            for exception in found:
                text, cited = evidence(commit, exception)
                place = f"{exception['file']}:{exception['line']}"
                state = mode if exception["active"] else "flow only"
                where = f" ({', '.join(cited)})." if cited else ". No check in tb/ covers it."
                rows.append([place, state, f"``{exception['text']}``", exception["reason"] or "none",
                             text + where])
            for section, lead in section_leads(commit, sdc).items():
                if lead and lead not in [exception["reason"] for exception in found if exception["section"] == section]:
                    if any(exception["section"] == section for exception in found):
                        shared.append((Path(sdc).name, section, lead))
    if not rows:
        fail("the constraint files hold no exception")
    say(".. list-table::")
    say("   :header-rows: 1")
    say("   :widths: 14 8 26 26 26")
    say()
    for row in [["Line", "Mode", "Exception", "Reason", "Testbench"]] + rows:
        say(f"   * - {row[0]}")
        for cell in row[1:]:
            say(f"     - {cell}")
    say()
    for file, section, lead in shared:
        paragraph(f"The exceptions under {section} in {file} share the reason that heads "
                  f"that part of the file: {lead}")

    text = "\n".join(out)
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)


def path_rows(paths, labels, corners, estimated):
    rows = []
    for key, label in labels:
        for side in ("setup", "hold"):
            values = [path_value(paths, "func", corner, key, side) for corner in corners]
            if any(value is None for value in values):
                fail(f"{key} has no {side} path at some corner")
            rows.append([label, side] + [ns(value, kind_of(corner) in estimated)
                                         for value, corner in zip(values, corners)])
    return rows


if __name__ == "__main__":
    main()
