#!/usr/bin/env bash
# ============================================================================
# pad_ring_drc.sh    The kit's rule decks on the pad ring, pads' cuts included
# ============================================================================
# Usage: pad_ring_drc.sh GDS TOPCELL "CORE_X1 CORE_Y1 CORE_X2 CORE_Y2" OUT [PARTS]
#
# Sign-off's drc reads the kit's pads as black boxes, so a cut or wire of
# ours that lies over a pad's own cuts is not judged there. This cuts the
# band between the die edge and the core out of the sealed GDS, whole shapes
# and instances (scripts/pad_ring_cut.py), and runs the kit's main deck and
# its extra rules (sg13g2_maximal) on it, without density, which a cut
# cannot judge. Fails on any marker, but for the kit's bond pad against its
# own I/O cell (Pad.fR), which sign-off notes and does not count either.
set -euo pipefail

gds=$1
topcell=$2
core=$3
out=$4
parts=${5:-4}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
script_dir=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
[ -f "$gds" ] || { echo "pad_ring_drc: no GDS $gds"; exit 1; }

klayout -b -r "$script_dir/pad_ring_cut.py" -rd input="$gds" -rd topcell="$topcell" \
  -rd core="$core" -rd output="$out/pad_ring_cut.gds"

python3 "$deck_dir/run_drc.py" --path "$out/pad_ring_cut.gds" --topcell PAD_RING_CUT \
  --run_dir "$out/drc" --mp "$parts" --no_density > "$out/run_drc.log" 2>&1 || true

shopt -s nullglob
reports=("$out"/drc/*_full.lyrdb)
maximal=("$out"/drc/*_sg13g2_maximal.log)
topvia2=("$out"/drc/*_topvia2.log)
if [ "${#reports[@]}" -ne 1 ] || [ "${#maximal[@]}" -ne 1 ] || [ "${#topvia2[@]}" -ne 1 ] \
   || ! grep -q "completed" "${maximal[0]}" || ! grep -q "completed" "${topvia2[0]}" \
   || ! grep -q "Total DRC Run time" "$out/run_drc.log"; then
  echo "pad_ring_drc: the decks did not complete (main tables, extra rules and their joint report)"
  tail -n 20 "$out/run_drc.log"
  exit 1
fi
python3 "$script_dir/drc_markers.py" --noted Pad.fR -- "${reports[0]}"
