#!/usr/bin/env bash
# ============================================================================
# ir_maps.sh    Static IR maps of the final chip and its grid changes
# ============================================================================
# Usage: bash scripts/ir_maps.sh FINAL_ODB POWER_TABLE OUT
#   FINAL_ODB    the renamed final database (6_final_named.odb)
#   POWER_TABLE  sign-off's power/instances.tsv of the same chip
#   OUT          work folder; the maps land in OUT/png
# Run from the project's root. JOBS (default 3) solves run side by side.
# FINAL_ONLY=1 draws only the final grid at sign-off's feeds (1 and 1.25
# times), as for a release whose grid is unchanged; STEM (default
# ir_final_signoff_1) names those maps.
set -euo pipefail

final_odb=$(realpath "$1")
power_table=$(realpath "$2")
out=$3
parallel=${JOBS:-3}
scale_mv=9.0
keepout=2495.52,2495.52,2795.52,2795.52
final_only=${FINAL_ONLY:-0}
stem=${STEM:-ir_final_signoff_1}
mkdir -p "$out"/db "$out"/png "$out"/log
export OMP_NUM_THREADS=1

# ----------------------------------------------------------------------------
# Grids before each change
# ----------------------------------------------------------------------------
# The sparse grid is the pdn.tcl before the dense straps over the banks
# (f186949) with today's pad straps; the solid pad straps are the
# pad_straps.tcl before the 20 um pieces (c380dbc) with today's grid.
declare -A database=([final]="$final_odb" [sparse]="$out/db/sparse.odb" [solid]="$out/db/solid.odb")
if [ "$final_only" != 1 ]; then
for tree in sparse solid; do
  rm -rf "$out/tree_$tree"
  mkdir -p "$out/tree_$tree"
  git archive HEAD flow | tar -x -C "$out/tree_$tree"
done
git show f186949~1:flow/pdn.tcl > "$out/tree_sparse/flow/pdn.tcl"
git show c380dbc~1:flow/pad_straps.tcl > "$out/tree_solid/flow/pad_straps.tcl"

for tree in sparse solid; do
  ODB="$final_odb" ODB_OUT="$out/db/$tree.odb" GRID="$out/tree_$tree/flow" \
    openroad -no_init -no_splash -threads 1 -exit scripts/ir_grid_rebuild.tcl \
    > "$out/log/rebuild_$tree.log" 2>&1 &
done
wait

# Each grid's own feed points, where its straps meet the supply pads
for grid in final sparse solid; do
  ODB="${database[$grid]}" openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl \
    2> "$out/log/sources_$grid.log" | grep '^sources\.' > "$out/sources_$grid.txt"
done

fi

# ----------------------------------------------------------------------------
# Solves
# ----------------------------------------------------------------------------
# name, database, feed points, power scale and the map's file name, in
# which RAIL stands for vdd or vss
solves=(
  "signoff_1x    final  signoff/blida_tpe.toml 1.00 ${stem}_RAIL_1x"
  "signoff_1p25x final  signoff/blida_tpe.toml 1.25 ${stem}_RAIL_1p25x"
  "own_final     final  $out/sources_final.txt  1.00 ir_grid_final_RAIL"
  "own_sparse    sparse $out/sources_sparse.txt 1.00 ir_grid_sparse_final_RAIL"
  "own_solid     solid  $out/sources_solid.txt  1.00 ir_straps_solid_final_RAIL"
)
if [ "$final_only" = 1 ]; then
  solves=("${solves[@]:0:2}")
fi
for solve in "${solves[@]}"; do
  read -r name grid sources scale stem <<< "$solve"
  while (( $(jobs -r | wc -l) >= parallel )); do
    sleep 5
  done
  (
    rm -rf "$out/$name"
    ODB="${database[$grid]}" OUT="$out/$name" POWER_FILE="$power_table" POWER_SCALE="$scale" \
      SOURCES="$sources" HEAT_MV="$scale_mv" \
      openroad -no_init -no_splash -threads 1 -exit flow/ir.tcl > "$out/log/$name.log" 2>&1
    ODB="${database[$grid]}" IR="$out/$name" \
      openroad -no_init -no_splash -threads 1 -exit scripts/ir_spots.tcl > "$out/log/${name}_spots.log" 2>&1
  ) &
done
wait

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
ODB="$final_odb" BOXES="$out/outline.boxes" openroad -no_init -no_splash -threads 1 -exit \
  flow/picture.tcl > "$out/log/outline.log" 2>&1

declare -A caption=(
  [signoff_1x]="final grid, 1.00 x workload"
  [signoff_1p25x]="final grid, 1.25 x workload"
  [own_final]="final grid, own feeds, workload"
  [own_sparse]="90 um grid, own feeds, workload"
  [own_solid]="solid pad straps, own feeds, workload"
)
for solve in "${solves[@]}"; do
  read -r name grid sources scale stem <<< "$solve"
  for rail in VDD VSS; do
    worst=$(grep "FLW-0943\] $rail worst" "$out/log/$name.log")
    drop=$(sed -E 's/.*drop ([0-9.]+) mV.*/\1/' <<< "$worst")
    read -r x y <<< "$(awk '{print $(NF-1), $NF}' <<< "$worst")"
    { grep -v '^heat' "$out/outline.boxes"; sed 's/^/heat /' "$out/$name/$rail.heat"; } > "$out/$name/$rail.boxes"
    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/ir_map.py \
      -rd boxes="$out/$name/$rail.boxes" -rd png="$out/png/${stem/RAIL/${rail,,}}.png" \
      -rd scale_mv="$scale_mv" -rd title="$rail, ${caption[$name]}" \
      -rd marks="$x,$y,$drop mV" -rd keepout="$keepout" -rd width=800
  done
done

grep -h "FLW-094[34]" "$out"/log/*.log
