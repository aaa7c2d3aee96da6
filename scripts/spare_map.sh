#!/usr/bin/env bash
# ============================================================================
# spare_map.sh    Layout picture with the spare groups marked
# ============================================================================
# Usage: spare_map.sh DATABASE PATCH_LISTING PNG
# The groups are drawn as red squares of 60 um, in the picture style that
# the layout pictures give obstructions, and the grid's straps are left out
# so that the squares show.
set -euo pipefail

database=$1
listing=$2
png=$3
here=$(cd "$(dirname "$0")/.." && pwd)
boxes=${png%.png}.boxes

ODB=$database BOXES=$boxes.all HEATMAP= openroad -no_init -exit "$here/flow/picture.tcl" >"${png%.png}.log" 2>&1
grep -v '^\(Metal5\|TopMetal1\|TopMetal2\) ' "$boxes.all" >"$boxes"
groups=$(awk -F'\t' '$1 == "group" { n++; printf "obstruction %.2f %.2f %.2f %.2f\n", $3 - 30, $4 - 30, $3 + 30, $4 + 30 }
                     END { if (!n) exit 1 }' "$listing" | tee -a "$boxes" | wc -l) \
  || { echo "spare_map: no group in $listing"; exit 1; }
QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r "$here/flow/picture.py" \
  -rd boxes="$boxes" -rd png="$png" -rd width=800
echo "spare_map: $groups groups drawn in $png"
