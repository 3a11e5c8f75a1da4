#!/usr/bin/env bash
# =============================================================================
# antenna_strict.sh
# The kit's antenna deck, made stricter at run time, on the chip's GDS
# =============================================================================
#
# The kit's deck counts a net as protected by any diode that joins it at
# any level, even one that only a higher metal reaches, and the macros'
# abstracts carry no antenna values for the router. The deck is derived here
# from the kit's own, in the work folder and never committed, so that a diode
# protects a net only at the levels where it is already joined; the change is
# the one given in the sign-off tool's closing guide (section ihp-sg13g2).
# One thread; about an hour on the chip.

set -uo pipefail
cd "$(dirname "$0")/.."

GDS=${GDS:-build/final/teesta_acq.gds}
TOP=${TOP:-teesta_acq}
WORK=${WORK:-build/antenna_strict}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
DECKS=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "ANTENNA STRICT FAIL: $*"; exit 1; }

[ -f "$GDS" ] || fail "no GDS at $GDS"
[ -f "$DECKS/antenna.drc" ] || fail "no antenna deck in $DECKS"
command -v klayout > /dev/null || fail "klayout not found"

rm -rf "$WORK"
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Three edits: the diode flag is always 0, every layer's ratio is 0 where a
# diode is joined at that level, and the deck's own folder is named
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" \
    "$DECKS/antenna.drc" > "$WORK/strict.drc"
changed=$(diff "$DECKS/antenna.drc" "$WORK/strict.drc" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the kit's deck did not take the edits ($changed lines changed, 4 expected)"

# The report path must be absolute: the deck counts a relative one from the
# GDS's folder
klayout -b -r "$WORK/strict.drc" -rd input="$(realpath "$GDS")" -rd topcell="$TOP" \
    -rd report="$WORK/antenna.lyrdb" > "$WORK/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout ended with $status (log $WORK/klayout.log)"
grep -q "Executing rule Ant.i" "$WORK/klayout.log" || fail "the deck did not reach its last rule"
[ -f "$WORK/antenna.lyrdb" ] || fail "no report at $WORK/antenna.lyrdb"

echo "Strict antenna deck on $GDS, report $WORK/antenna.lyrdb"
python3 scripts/antenna_strict.py "$WORK/antenna.lyrdb"
