#!/usr/bin/env python3
# ============================================================================
# figure.py    One figure of a sign-off report
# ============================================================================
import json
import sys

report, name = sys.argv[1], sys.argv[2]
with open(report) as stream:
    figures = json.load(stream)["figures"]
if name not in figures:
    sys.exit(f"figure.py: {report} has no figure {name}")
print(figures[name])
