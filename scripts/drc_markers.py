#!/usr/bin/env python3
# ============================================================================
# drc_markers.py    Markers of KLayout report databases, by rule
# ============================================================================
# Usage: drc_markers.py [--noted RULE ...] [--places N] REPORT.lyrdb ...
#
# Prints each rule that has markers, with its count and the first places
# (um, the marker's centre, and for an antenna marker its largest
# cumulative ratio), as 'FAIL RULE ...', or 'NOTED RULE ...' for a
# rule named by --noted. Exits 1 when any rule has a marker that is not
# named by --noted, when a report is missing or unreadable, or when no
# report is given. Noted rules are printed, and not counted.

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
import re

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="*")
parser.add_argument("--noted", nargs="*", default=[])
parser.add_argument("--places", type=int, default=5)
arguments = parser.parse_args()

if not arguments.reports:
    print("drc_markers: no report given")
    sys.exit(1)

counts = defaultdict(int)
places = defaultdict(list)
failed = False
for path in arguments.reports:
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"drc_markers: cannot read {path}: {error}")
        failed = True
        continue
    items = root.find("items")
    if items is None:
        print(f"drc_markers: {path} has no items section")
        failed = True
        continue
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        counts[category] += 1
        if len(places[category]) < arguments.places:
            place = ""
            ratio = None
            for value in item.iter("value"):
                text = value.text or ""
                kind = text.split(":", 1)[0].strip()
                if not place and kind in ("polygon", "box", "edge-pair", "edge", "path"):
                    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if xs and ys:
                        place = f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"
                # Antenna markers carry their ratios as properties
                match = re.match(r"\[#(sum_\w+|m1_ratio)\] float: (\S+)", text)
                if match:
                    ratio = max(ratio or 0.0, float(match.group(2)))
            if ratio is not None:
                place += f" ratio {ratio:.1f}"
            places[category].append(place)

counted = 0
for category in sorted(counts):
    noted = category in arguments.noted
    where = "; ".join(places[category])
    print(f"{'NOTED' if noted else 'FAIL'} {category} {counts[category]} markers at {where}")
    if not noted:
        counted += counts[category]

print(f"drc_markers: {counted} counted markers in {len(arguments.reports)} reports")
sys.exit(1 if failed or counted else 0)
