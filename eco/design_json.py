#!/usr/bin/env python3
# ============================================================================
# design_json.py    Release 1.1 design file from release 1.0's
# ============================================================================
"""Writes the design file of the patched sources: every RTL, bench and model
path of design.json moved under the patched copy, and the bench runs that
release 1.1 adds."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--sources", required=True)
parser.add_argument("--run", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(path):
    top = path.split("/")[0]
    if top in ("rtl", "tb", "model"):
        return f"{arguments.sources}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["plusargs"] += [f"+test={run}" for run in arguments.run]

print(json.dumps(design, indent=2))
