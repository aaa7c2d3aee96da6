#!/usr/bin/env bash
# ============================================================================
# tm2_floorplan.sh    The wide-line TopMetal2 space of the grid, from a database
# ============================================================================
# Usage: tm2_floorplan.sh ODB OUT
#
# Writes the TopMetal2 shapes of the supply nets (rings, straps, stripes) of
# a database with its grid into OUT/tm2.gds, with no cell under them, and
# measures the kit's wide-line TopMetal2 space (TM2.bR) on it with
# scripts/tm2_wide_space.py (report OUT/tm2_wide_space.lyrdb), so that a
# grid change is judged at the floorplan, hours before a GDS exists. The
# pads' own TopMetal2 is not there: a strap's gap that the pad's pin fills
# in the GDS is measured over its whole run here, which is the stricter
# reading. Exits 1 on any marker or when a step fails.
set -euo pipefail

odb=$(realpath -m "$1")
out=$(realpath -m "$2")
script_dir=$(cd "$(dirname "$0")" && pwd)
[ -f "$odb" ] || { echo "tm2_floorplan: no database $odb"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

cat > "$out/dump.tcl" <<'TCL'
read_db $::env(ODB)
set block [ord::get_db_block]
set file [open $::env(BOXES) w]
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      puts $file "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      incr count
    }
  }
}
close $file
if {$count == 0} { puts "tm2_floorplan: no TopMetal2 supply shape"; exit 1 }
puts "tm2_floorplan: $count TopMetal2 supply shapes, [$block getDefUnits] units per um"
TCL
ODB="$odb" BOXES="$out/boxes.txt" openroad -no_init -exit "$out/dump.tcl" 2>&1 | grep "^tm2_floorplan" \
  || { echo "tm2_floorplan: the shapes could not be read"; exit 1; }
units=$(ODB="$odb" BOXES=/dev/null openroad -no_init -exit "$out/dump.tcl" 2>&1 | sed -n 's/.*, \([0-9]*\) units per um$/\1/p')
[ -n "$units" ] || { echo "tm2_floorplan: no database unit"; exit 1; }

cat > "$out/gds.py" <<'PY'
import klayout.db as db
layout = db.Layout()
layout.dbu = 1.0 / float(units)
top = layout.create_cell("grid")
layer = layout.layer(134, 0)
for line in open(boxes):
    top.shapes(layer).insert(db.Box(*map(int, line.split())))
layout.write(output)
PY
klayout -b -r "$out/gds.py" -rd units="$units" -rd boxes="$out/boxes.txt" -rd output="$out/tm2.gds"
klayout -b -r "$script_dir/tm2_wide_space.py" -rd input="$out/tm2.gds" -rd topcell=grid \
  -rd output="$out/tm2_wide_space.lyrdb"
python3 "$script_dir/drc_markers.py" --places 10 -- "$out/tm2_wide_space.lyrdb"
