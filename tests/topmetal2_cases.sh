#!/usr/bin/env bash
# =============================================================================
# topmetal2_cases.sh
# Small layouts on which scripts/topmetal2_check.py must pass or fail
# =============================================================================
#
# Each case draws two TopMetal2 lines in a cell teesta_acq and states
# whether the check must find TM2.bR markers. The first case is the core
# ring as it was drawn before the ring spacing became 5.0 um. A case whose
# outcome differs, or a check that does not run, fails the script.

set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON_EXE:-/opt/eda/bin/python}
WORK=${WORK:-build/topmetal2_cases}
rm -rf "$WORK"
mkdir -p "$WORK"

"$PYTHON" -c "import klayout.db" || { echo "TOPMETAL2 CASES FAIL: $PYTHON has no klayout module"; exit 1; }

# name, width of line A, width of line B, space, run (um), expected outcome
cases="ring_3um_gap     10.0 10.0 3.000 2015 fail
ring_5um_gap     10.0 10.0 5.000 2015 pass
wide_beside_thin 10.0  3.0 3.000  200 fail
gap_under_bar    10.0 10.0 4.995  200 fail
both_thin         4.0  4.0 3.000  200 pass
short_run        10.0 10.0 3.000   40 pass
width_at_bar      5.0  5.0 3.000  200 pass"

status=0
while read -r name a b space run expected; do
    "$PYTHON" - "$WORK/$name.gds" "$a" "$b" "$space" "$run" <<'EOF' || { echo "TOPMETAL2 CASES FAIL: cannot draw $name"; exit 1; }
import sys
import klayout.db as db
path, a, b, space, run = sys.argv[1], *map(float, sys.argv[2:])
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("teesta_acq")
layer = layout.layer(134, 0)
cell.shapes(layer).insert(db.DBox(0, 0, run, a))
cell.shapes(layer).insert(db.DBox(0, a + space, run, a + space + b))
layout.write(path)
EOF
    "$PYTHON" scripts/topmetal2_check.py "$WORK/$name.gds" > "$WORK/$name.log" 2>&1
    code=$?
    if grep -q "TOPMETAL2 CHECK PASS" "$WORK/$name.log" && [ $code -eq 0 ]; then
        got=pass
    elif grep -q "TOPMETAL2 CHECK FAIL: .* markers of TM2.bR" "$WORK/$name.log" && [ $code -eq 1 ]; then
        got=fail
    else
        got="error (exit $code)"
    fi
    if [ "$got" = "$expected" ]; then
        echo "ok    $name: $got"
    else
        echo "MISS  $name: $got, expected $expected ($WORK/$name.log)"
        status=1
    fi
done <<< "$cases"

if [ $status -eq 0 ]; then
    echo "TOPMETAL2 CASES PASS: 7 cases"
else
    echo "TOPMETAL2 CASES FAIL"
fi
exit $status
