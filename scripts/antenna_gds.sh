#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh    Antenna ratios of the sealed GDS, memories' metal included
# ============================================================================
# Usage: antenna_gds.sh GDS TOPCELL OUT
#
# Sign-off's antenna check and the router's read the memories from their
# LEF, and not the metal and gates inside them. The kit's antenna deck
# reads the GDS, but takes a diode anywhere on a net as protection from the
# first layer, where in the process it protects only once the metal that
# joins it is laid. A run-time copy of that deck, written into OUT by the
# edit below, lets a diode count only from the layer that joins it to the
# gate's net: each layer's ratio is taken as 0 on a net that holds more
# than 0.16 um2 of the deck's diode layer (every source and drain
# diffusion, a driver's too) by that layer, and the diode flag is 0. The
# edit is checked to have taken: the copy must differ from the kit's deck in
# exactly the three places plus the deck's folder.
#
# The kit's Ant.b limit is 200. A marker whose largest cumulative ratio is
# at most 220 (STAND_RATIO) is listed as standing, with its ratio, and not
# counted: the allowance taken for this copy of the deck. Any other marker
# fails, as does a marker that carries no ratio.
set -euo pipefail

gds=$(realpath -m "$1")
topcell=$2
out=$(realpath -m "$3")

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
script_dir=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
[ -f "$gds" ] || { echo "antenna_gds: no GDS $gds"; exit 1; }

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"

changed=$(diff "$deck_dir/antenna.drc" "$out/antenna_strict.drc" | grep -c '^>' || true)
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "antenna_gds: the deck edit did not take: $pattern"; exit 1; }
done
if [ "$changed" -ne 4 ]; then
  echo "antenna_gds: the deck copy differs from the kit's in $changed lines, not 4"
  exit 1
fi

klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd log="$out/antenna.log" -rd threads="${THREADS:-4}" > "$out/klayout.log" 2>&1 \
  || { echo "antenna_gds: klayout failed"; tail -n 20 "$out/klayout.log"; exit 1; }

python3 "$script_dir/drc_markers.py" --stand-ratio "${STAND_RATIO:-220}" --places 20 -- "$out/antenna.lyrdb"
