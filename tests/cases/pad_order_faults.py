#!/usr/bin/env python3
# ============================================================================
# pad_order_faults.py    Plants faults in a copy of the pad listing
# ============================================================================
# Usage: python3 tests/cases/pad_order_faults.py doc/pad_order.txt OUT.txt
# scripts/pad_order_check.py OUT.txt --committed doc/pad_order.txt must then
# fail on listing, floorplan_counts, floorplan_signals, floorplan_filler,
# integration_order, integration_refs and committed, and pass the rest.
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

lines = open(arguments.source).read().splitlines()
pads = {}
summary = {}
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 9 and words[1].isdigit():
        pads[(words[0], int(words[1]))] = (index, words)
    elif len(words) == 6 and words[1].isdigit():
        summary[words[0]] = (index, words)


def pad(edge, number):
    found = pads.get((edge, number))
    if found is None:
        raise SystemExit("no pad %s %d in %s" % (edge, number, arguments.source))
    return found[1]


def swap_signals(first, second):
    one, other = pad(*first), pad(*second)
    for column in (6, 7):
        one[column], other[column] = other[column], one[column]


# Listing no longer names its generator
lines[0] = "# Pad order of blida_tpe"

# site1_dq[0] and site1_dq[1] crossed on the west edge
swap_signals(("west", 6), ("west", 7))

# A south VDD pad turned into an IOVDD pad, with the summary to match
south_vdd = pad("south", 21)
south_vdd[5] = "sg13g2_IOPadIOVdd"
south_vdd[6] = "IOVDD"
south = summary["south"][1]
south[2] = str(int(south[2]) - 1)
south[3] = str(int(south[3]) + 1)

# scan_en and host_rx_valid changed places between the north and east edges
swap_signals(("north", 7), ("east", 12))

# North filler one pad width short
north = summary["north"][1]
north[5] = "%.2f" % (float(north[5]) - 80.0)

for index, words in list(pads.values()) + list(summary.values()):
    if len(words) == 9:
        lines[index] = "%-6s %6s %9s %9s %9s  %-22s %-15s %-9s %s" % tuple(words)
    else:
        lines[index] = "%-6s %7s %7s %7s %7s %10s" % tuple(words)

with open(arguments.target, "w") as stream:
    stream.write("\n".join(lines) + "\n")
