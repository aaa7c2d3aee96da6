#!/usr/bin/env python3
# ============================================================================
# pad_load.py    Board load against the output pads' delay tables
# ============================================================================
"""Usage: pad_load.py --netlist NETLIST --sdc SDC... --liberty LIB..."""

import argparse
import re
import sys


def board_loads(sdc_files):
    loads = {}
    pattern = re.compile(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]")
    for name in sdc_files:
        with open(name) as stream:
            for line in stream:
                match = pattern.match(line)
                if match:
                    loads[name] = float(match.group(1))
        if name not in loads:
            raise SystemExit(f"FAIL board_load no set_load on all outputs in {name}")
    return loads


def used_pads(netlist):
    with open(netlist) as stream:
        text = stream.read()
    return sorted(set(re.findall(r"\b(sg13g2_IOPad\w*Out\w*)\s", text)))


# Largest load index of the timing tables under each cell's pad pin
def table_ranges(liberty, cells):
    ranges = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(liberty) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell in cells and pin is None:
                pin, pin_depth = match.group(1), depth
            match = re.match(r"\s*index_2\s*\(\s*\"([^\"]+)\"", line)
            if match and cell in cells and pin == "pad":
                top = max(float(value) for value in match.group(1).split(","))
                ranges[cell] = max(ranges.get(cell, 0.0), top)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    options = parser.parse_args()

    loads = board_loads(options.sdc)
    cells = used_pads(options.netlist)
    if not cells:
        print("FAIL board_load no output pad cell in the netlist")
        return 1

    failed = 0
    for liberty in options.liberty:
        ranges = table_ranges(liberty, cells)
        for cell in cells:
            if cell not in ranges:
                print(f"FAIL board_load {cell}: no load index under its pad pin in {liberty}")
                failed += 1
                continue
            for sdc, load in loads.items():
                verdict = "PASS" if load <= ranges[cell] else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} board_load {cell} {liberty.rsplit('/', 1)[-1]} {sdc.rsplit('/', 1)[-1]}: "
                      f"{load:.3f} pF, tables to {ranges[cell]:.3f} pF")
    print("PAD LOAD " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
