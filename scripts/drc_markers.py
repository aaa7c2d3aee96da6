#!/usr/bin/env python3
# ============================================================================
# drc_markers.py    Markers of KLayout report databases, by rule
# ============================================================================
# Usage: drc_markers.py [--noted RULE ...] [--reference REF.lyrdb ...]
#                       [--stand-ratio R] [--places N] -- REPORT.lyrdb ...
#
# Prints each rule that has markers, with its count and the first places
# (um, the marker's centre, and for an antenna marker its largest
# cumulative ratio), as 'FAIL RULE ...'. A rule named by --noted is printed
# as 'NOTED RULE ...'. With --reference (given once for each reference
# report), a marker that a reference report holds too (the same rule, cell
# and shape) is printed as
# 'KIT RULE ...' and not counted. With --stand-ratio, an antenna marker whose largest
# cumulative ratio is at most R is printed as 'STANDS RULE ...'; a marker
# without a ratio never stands. Exits 1 when any marker is neither noted
# nor standing, when a report is missing, unreadable or has no items
# section, or when no report is given.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="*")
parser.add_argument("--noted", nargs="*", default=[])
parser.add_argument("--reference", action="append", default=[])
parser.add_argument("--stand-ratio", type=float)
parser.add_argument("--places", type=int, default=5)
arguments = parser.parse_args()

if not arguments.reports:
    print("drc_markers: no report given")
    sys.exit(1)

GEOMETRY = ("polygon", "box", "edge-pair", "edge", "path")


def read_items(path):
    """The items of a report, or None where it cannot be read."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"drc_markers: cannot read {path}: {error}")
        return None
    items = root.find("items")
    if items is None:
        print(f"drc_markers: {path} has no items section")
        return None
    return items.findall("item")


def item_key(item):
    """Rule, cell and shape of a marker"""
    shape = ""
    for value in item.iter("value"):
        text = value.text or ""
        if text.split(":", 1)[0].strip() in GEOMETRY:
            shape = text
            break
    return ((item.findtext("category") or "").strip().strip("'"), (item.findtext("cell") or "").strip(), shape)


reference = set()
for reference_path in arguments.reference:
    reference_items = read_items(reference_path)
    if reference_items is None:
        sys.exit(1)
    reference |= {item_key(item) for item in reference_items}

# (verdict, rule) -> count and places
counts = defaultdict(int)
places = defaultdict(list)
failed = False
for path in arguments.reports:
    items = read_items(path)
    if items is None:
        failed = True
        continue
    for item in items:
        rule = (item.findtext("category") or "").strip().strip("'")
        place = ""
        ratio = None
        for value in item.iter("value"):
            text = value.text or ""
            kind = text.split(":", 1)[0].strip()
            if not place and kind in GEOMETRY:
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
        if rule in arguments.noted:
            verdict = "NOTED"
        elif item_key(item) in reference:
            verdict = "KIT"
        elif arguments.stand_ratio is not None and ratio is not None and ratio <= arguments.stand_ratio:
            verdict = "STANDS"
        else:
            verdict = "FAIL"
        counts[(verdict, rule)] += 1
        if len(places[(verdict, rule)]) < arguments.places:
            places[(verdict, rule)].append(place)

counted = 0
for verdict, rule in sorted(counts, key=lambda key: (key[1], key[0])):
    where = "; ".join(places[(verdict, rule)])
    print(f"{verdict} {rule} {counts[(verdict, rule)]} markers at {where}")
    if verdict == "FAIL":
        counted += counts[(verdict, rule)]

standing = sum(count for (verdict, _), count in counts.items() if verdict == "STANDS")
kit = sum(count for (verdict, _), count in counts.items() if verdict == "KIT")
print(f"drc_markers: {counted} counted markers, {standing} standing, {kit} also in the reference, "
      f"in {len(arguments.reports)} reports")
sys.exit(1 if failed or counted else 0)
