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
# cannot judge. The same decks run on a reference cut that holds only the
# kit's I/O cells and the bond pads, placed as in the chip: a marker that
# the reference holds too (the same rule, cell and shape) is the kit's cells'
# own, such as the bond pad against its I/O cell, and is listed as KIT and
# not counted. The kit's wide-line TopMetal2 space (TM2.bR) is measured on
# both cuts by scripts/tm2_wide_space.py, since the deck's own form of it
# gives no marker here. Fails on any other marker.
set -euo pipefail

gds=$(realpath -m "$1")
topcell=$2
core=$3
out=$(realpath -m "$4")
parts=${5:-4}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
script_dir=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
[ -f "$gds" ] || { echo "pad_ring_drc: no GDS $gds"; exit 1; }

# The chip's cut and the kit-only reference, each through both decks
for kind in chip kit; do
  klayout -b -r "$script_dir/pad_ring_cut.py" -rd input="$gds" -rd topcell="$topcell" \
    -rd core="$core" -rd output="$out/$kind.gds" -rd kit_only=$([ $kind = kit ] && echo 1 || echo 0)
  python3 "$deck_dir/run_drc.py" --path "$out/$kind.gds" --topcell PAD_RING_CUT \
    --run_dir "$out/$kind" --mp "$parts" --no_density > "$out/$kind.log" 2>&1 || true
done

shopt -s nullglob
for kind in chip kit; do
  reports=("$out/$kind"/*_full.lyrdb)
  maximal=("$out/$kind"/*_sg13g2_maximal.log)
  topvia2=("$out/$kind"/*_topvia2.log)
  if [ "${#reports[@]}" -ne 1 ] || [ "${#maximal[@]}" -ne 1 ] || [ "${#topvia2[@]}" -ne 1 ] \
     || ! grep -q "completed" "${maximal[0]}" || ! grep -q "completed" "${topvia2[0]}" \
     || ! grep -q "Total DRC Run time" "$out/$kind.log"; then
    echo "pad_ring_drc: the decks did not complete on the $kind cut (main tables, extra rules and their joint report)"
    tail -n 20 "$out/$kind.log"
    exit 1
  fi
done
# The wide-line TopMetal2 space (TM2.bR), which the kit's deck finds nowhere
# on this KLayout, measured on both cuts (scripts/tm2_wide_space.py). The
# core holds no TopMetal2 wider than 5 um: its grid stripes are 4 um
# (flow/pdn.tcl); the rings and straps lie in the band.
for kind in chip kit; do
  klayout -b -r "$script_dir/tm2_wide_space.py" -rd input="$out/$kind.gds" -rd topcell=PAD_RING_CUT \
    -rd output="$out/$kind/tm2_wide_space.lyrdb" || { echo "pad_ring_drc: TM2.bR not measured on the $kind cut"; exit 1; }
done
python3 "$script_dir/drc_markers.py" --reference "$out"/kit/*_full.lyrdb --reference "$out/kit/tm2_wide_space.lyrdb" \
  -- "$out"/chip/*_full.lyrdb "$out/chip/tm2_wide_space.lyrdb"
