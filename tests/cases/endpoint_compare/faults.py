#!/usr/bin/env python3
# ============================================================================
# faults.py    Plants one fault in each copy of the later release
# ============================================================================
# Usage: python3 tests/cases/endpoint_compare/faults.py CASE OUT
# CASE holds the earlier release (before/, an excerpt of release 1.1's
# listings) and a later one that passes (after/). Each fault gets OUT/NAME
# with after/, after_clocks.txt and after_report.json, one of them changed.
import argparse
import os
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("case")
parser.add_argument("out")
arguments = parser.parse_args()

ENTRY_12 = "u_core/g_site[3].u_merge_queue/entry_q[12]$_DFFE_PN0P_/D"
ENTRY_57 = "u_core/g_site[3].u_merge_queue/entry_q[57]$_DFFE_PN0P_/D"
HALT = "u_core/u_capacity/halt$_DFF_PN0_/D"
HALTED_LOG = "u_core/u_capacity/halted_log_q$_DFF_PN0_/D"
HALTED_DRAIN = "u_core/u_capacity/halted_drain_q$_DFF_PN0_/"
LOG_READ = "u_core/u_config_bridge.log_read$_DFF_PN0_/D"
BANK_INPUT = "u_core/g_site[3].u_site.u_memory.u_sram/u_macro/A_DIN[45]"


def copy(name):
    folder = os.path.join(arguments.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.case, "after"), os.path.join(folder, "after"))
    for file in ("after_clocks.txt", "after_report.json"):
        shutil.copy(os.path.join(arguments.case, file), folder)
    return folder


def edit(folder, listing, change):
    path = os.path.join(folder, "after", listing + ".txt")
    lines = open(path).read().splitlines()
    lines = change(lines)
    open(path, "w").write("\n".join(lines) + "\n")


def endpoint(name, column, value):
    def change(lines):
        found = False
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[:2] == ["endpoint", name]:
                fields[column] = value
                lines[index] = "\t".join(fields)
                found = True
        if not found:
            raise SystemExit(f"faults: no endpoint {name}")
        return lines
    return change


def worst(check, value):
    def change(lines):
        return [f"worst\t{check}\t{value}" if line.startswith(f"worst\t{check}\t") else line for line in lines]
    return change


def recount(lines):
    count = sum(line.startswith("endpoint\t") for line in lines)
    return [f"end\t{count}" if line.startswith("end\t") else line for line in lines]


def replace(path, old, new):
    text = open(path).read()
    if old not in text:
        raise SystemExit(f"faults: no '{old}' in {path}")
    open(path, "w").write(text.replace(old, new))


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# An endpoint under 1 ns that is not its group's worst (entry_q[57] is) loses 1 ps
folder = copy("setup_loss")
edit(folder, "func_slow_1p08V_125C", endpoint(ENTRY_12, 2, "0.249181"))

# The halt register, 6.4 ns before, falls under 1 ns
folder = copy("setup_floor")
edit(folder, "func_slow_1p08V_125C", endpoint(HALT, 2, "0.998000"))

# Worst hold at the fast corner 0.9 ps worse
folder = copy("worst_hold")
edit(folder, "func_fast_1p32V_m40C", endpoint(BANK_INPUT, 3, "0.082000"))
edit(folder, "func_fast_1p32V_m40C", worst("hold", "0.082000"))

# ----------------------------------------------------------------------------
# New endpoints
# ----------------------------------------------------------------------------
# A history register under 1 ns
folder = copy("new_setup")
edit(folder, "func_slow_1p08V_125C", endpoint(HALTED_LOG, 2, "0.950000"))

# A history register under the earlier worst hold (0.0829 ns)
folder = copy("new_hold")
edit(folder, "func_fast_1p32V_m40C", endpoint(HALTED_LOG, 3, "0.080000"))
edit(folder, "func_fast_1p32V_m40C", worst("hold", "0.080000"))

# An endpoint that no pattern names
folder = copy("new_unlisted")
edit(folder, "func_typ_1p20V_25C", lambda lines: recount(
    lines[:-3] + ["endpoint\tu_core/u_capacity/halt_copy_q$_DFF_PN0_/D\t5.000000\t1.000000\tsetup\thold"] + lines[-3:]))

# One of the new registers missing from a listing
folder = copy("pattern_unmatched")
edit(folder, "func_slow_1p08V_125C", lambda lines: recount(
    [line for line in lines if HALTED_DRAIN not in line]))

# ----------------------------------------------------------------------------
# Endpoints and checks lost
# ----------------------------------------------------------------------------
folder = copy("absent")
edit(folder, "shift_typ_1p20V_25C", lambda lines: recount([line for line in lines if LOG_READ not in line]))

folder = copy("check_absent")
edit(folder, "func_slow_1p08V_125C", endpoint(ENTRY_57, 3, "-"))
edit(folder, "func_slow_1p08V_125C", endpoint(ENTRY_57, 5, "-"))

# ----------------------------------------------------------------------------
# Clock spreads
# ----------------------------------------------------------------------------
folder = copy("clock_spread")
replace(os.path.join(folder, "after_clocks.txt"), "pat_clk skew 0.636 ns", "pat_clk skew 0.641 ns")

folder = copy("port_spread")
replace(os.path.join(folder, "after_report.json"), '"0.28052 ns', '"0.29000 ns')

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
folder = copy("missing_corner")
os.remove(os.path.join(folder, "after", "shift_typ_1p20V_25C.txt"))

folder = copy("missing_mode")
for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
    os.remove(os.path.join(folder, "after", f"shift_{corner}.txt"))

# The slow listing under the typical corner's name
folder = copy("wrong_corner")
shutil.copy(os.path.join(folder, "after", "func_slow_1p08V_125C.txt"),
            os.path.join(folder, "after", "func_typ_1p20V_25C.txt"))

# A listing whose session stopped before its end line
folder = copy("cut_short")
edit(folder, "shift_slow_1p08V_125C", lambda lines: lines[:-4])

folder = copy("unparsed")
edit(folder, "func_slow_1p08V_125C", endpoint(LOG_READ, 2, "n/a"))

folder = copy("no_clocks")
open(os.path.join(folder, "after_clocks.txt"), "w").write("clock_tree_report: no database at (ODB unset)\n")

print(f"faults: planted in {arguments.out}")
