#!/usr/bin/env bash
# Antenna check of a GDS with the kit's deck made stricter, usage:
# strict_antenna.sh GDS TOPCELL OUTDIR
#
# The kit's deck credits a gate with a diode anywhere on its net, even one
# that only a higher metal joins, so a partition input that the top reaches on
# Metal5 passes while its lower metals charge the gate. This copy credits a
# diode only on the layers up to the one being judged. A net with a diode then
# has no ratio at all, so the limits with a diode are left to the kit's deck,
# which sign-off runs. The copy is made at run time in OUTDIR and never
# committed.
set -eu

# KLayout takes a relative report path from the GDS's folder, so every path
# is made absolute.
gds=$(realpath -m "$1")
topcell=$2
out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"

test -f "$gds" || { echo "strict antenna: no GDS at $gds"; exit 1; }
test -f "$deck_dir/antenna.drc" || { echo "strict antenna: no deck at $deck_dir"; exit 1; }

# Stricter deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict_antenna.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
    echo "strict antenna: expected 4 changed lines in the deck, found $changed"
    exit 1
fi

rm -f "$out/strict_antenna.lyrdb"
if ! klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$out/strict_antenna.lyrdb" -rd threads="${THREADS:-4}" > "$out/strict_antenna.log" 2>&1; then
    echo "strict antenna: the deck stopped, see $out/strict_antenna.log"
    tail -5 "$out/strict_antenna.log"
    exit 1
fi
python3 "$(dirname "$0")/count_markers.py" "$out/strict_antenna.lyrdb"
