#!/usr/bin/env bash
# =============================================================================
# views_check.sh
# Hand-off views read back and compared port by port
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

VIEWS=${VIEWS:-build/views}
DATABASE=${DATABASE:-build/final/teesta_acq.odb}
GDS=${GDS:-build/final/teesta_acq.gds}
WORK=${WORK:-build/views_log/check}
SESSION_LIMIT=${SESSION_LIMIT:-1200}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

signal_count=44
grades="teesta_acq teesta_acq_145"
modes="func scan"
extractions="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

fail() {
    echo "VIEWS CHECK FAIL: $*"
    exit 1
}

rm -rf "$WORK"
mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------

for tool in openroad klayout timeout sha256sum python3; do
    command -v "$tool" > /dev/null || fail "no $tool on the path"
done

spefs=()
for extraction in $extractions; do
    spefs+=("$VIEWS/teesta_acq_$extraction.spef")
done
libraries=()
sdcs=()
for grade in $grades; do
    for mode in $modes; do
        sdcs+=("$VIEWS/${grade}_$mode.sdc")
        for extraction in $extractions; do
            libraries+=("$VIEWS/${grade}_${mode}_$extraction.lib")
        done
    done
done

for view in "$VIEWS/teesta_acq.gds" "$VIEWS/teesta_acq.lef" "$VIEWS/teesta_acq.v" "$VIEWS/teesta_acq.pg.v" \
            "${libraries[@]}" "${spefs[@]}" "${sdcs[@]}" "$DATABASE" "$GDS"; do
    [ -s "$view" ] || fail "missing or empty $view"
done

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# Each session must end with its done line and print no warning beyond the
# ones listed for it. The core period reaches a session only where it is
# passed on.
session() {
    local step=$1 allowed=$2
    shift 2
    local log=$WORK/$step.log
    if ! env -u CORE_PERIOD_NS STEP="$step" WORK="$WORK" "$@" timeout "$SESSION_LIMIT" \
            openroad -no_init -no_splash -threads 1 -exit scripts/views_check.tcl > "$log" 2>&1; then
        grep -h "VIEWS CHECK FAIL" "$log"
        fail "$step session failed or timed out, see $log"
    fi
    grep -q "^VIEWS STEP $step DONE" "$log" || fail "$step session did not finish, see $log"
    local warnings
    warnings=$(grep -E '^\[(WARNING|ERROR|CRITICAL)' "$log" | grep -vE "$allowed")
    [ -z "$warnings" ] || fail "$step: $(echo "$warnings" | head -3)"
    grep -hE '^(database|lef|liberty|netlist|supply_netlist|parasitics|sdc)' "$log"
}

none='^$'

session database       "$none"     DATABASE="$DATABASE"
session lef            "$none"     LEF="$VIEWS/teesta_acq.lef"

# A Liberty cell read twice is taken for another corner of the first and
# compared arc by arc, so every model gets its own session
for library in "${libraries[@]}"; do
    voltage=$(basename "$library" .lib | sed -nE 's/.*_(slow|typ|fast)_([0-9]+)p([0-9]+)V_[0-9m]+C$/\2.\3/p')
    [ -n "$voltage" ] || fail "no corner voltage in the name $(basename "$library")"
    session liberty "$none" LIBERTY="$library" EXPECT_VOLTAGE="$voltage"
    mv "$WORK/liberty.log" "$WORK/liberty_$(basename "$library" .lib).log"
done

session netlist        "$none"     NETLIST="$VIEWS/teesta_acq.v" SPEF="${spefs[*]}"

# Fill, corner and bond pad masters have no Liberty cell, and the supply
# netlist is linked from LEF alone
session supply_netlist 'ORD-2011'  NETLIST="$VIEWS/teesta_acq.pg.v"

# Each grade's core period and chip-select bound stand in its locked limits
grade_limits() {
    python3 - "$1" << 'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as source:
    limits = tomllib.load(source)

def clock_period(mode):
    periods = [clock["period_ns"] for clock in limits["timing"]["clock"]
               if clock["name"] == "clk" and mode in clock.get("modes", [])]
    if len(periods) != 1:
        sys.exit(f"{len(periods)} clk entries for {mode} in {sys.argv[1]}")
    return periods[0]

print(f'{clock_period("func"):.2f} {clock_period("scan"):.2f} {limits["timing"]["max_delay_ns"]:.2f}')
EOF
}

periods=""
for grade in $grades; do
    limits=signoff/$grade.limits.toml
    values=$(grade_limits "$limits") || fail "cannot read the clock and bound limits of $limits"
    read -r core_period scan_period select_bound <<< "$values"
    periods="$periods, $grade at $core_period ns"

    for mode in $modes; do
        view=$VIEWS/${grade}_$mode.sdc
        grep -n -e CORE_PERIOD_NS -e '::env' "$view" && fail "$(basename "$view") still reads the environment"

        if [ "$mode" = func ]; then
            clock_period=$core_period
            bound=$select_bound
        else
            clock_period=$scan_period
            bound=
        fi
        session sdc "$none" NETLIST="$VIEWS/teesta_acq.v" SDC="$view" WRITTEN="$WORK/${grade}_$mode.view.sdc" \
            CLOCK_PERIOD="$clock_period" CORE_PERIOD="$core_period" SELECT_BOUND="$bound"
        mv "$WORK/sdc.log" "$WORK/sdc_${grade}_$mode.log"

        # The view must time exactly as the project's SDC does at the grade's
        # period
        session source_sdc "$none" NETLIST="$VIEWS/teesta_acq.v" SDC="constraints/$mode.sdc" \
            WRITTEN="$WORK/${grade}_$mode.source.sdc" CORE_PERIOD_NS="$core_period"
        mv "$WORK/source_sdc.log" "$WORK/source_sdc_${grade}_$mode.log"
        diff <(grep -v '^#' "$WORK/${grade}_$mode.source.sdc") <(grep -v '^#' "$WORK/${grade}_$mode.view.sdc") \
            > "$WORK/diff" || {
            head -5 "$WORK/diff"
            fail "$(basename "$view") does not time as constraints/$mode.sdc at $core_period ns"
        }
    done
done

timeout "$SESSION_LIMIT" klayout -zz -r scripts/views_check.py \
    -rd gds="$VIEWS/teesta_acq.gds" -rd pins_file="$WORK/database.pins" -rd size="$WORK/database.size" \
    > "$WORK/gds.log" 2>&1 || { cat "$WORK/gds.log"; fail "GDS read-back failed"; }
grep -q "^VIEWS STEP gds DONE" "$WORK/gds.log" || fail "GDS read-back did not finish"
grep -h "^gds" "$WORK/gds.log"

# -----------------------------------------------------------------------------
# Comparison with the database
# -----------------------------------------------------------------------------

count=$(wc -l < "$WORK/database.signals")
[ "$count" -eq "$signal_count" ] || fail "the database has $count signal ports, not $signal_count"
[ -s "$WORK/database.supplies" ] || fail "the database has no supply ports"

compare() {
    local reference=$1 view=$2
    diff "$reference" "$view" > "$WORK/diff" || {
        head -5 "$WORK/diff"
        fail "$(basename "$view") differs from $(basename "$reference")"
    }
}

compare "$WORK/database.signals" "$WORK/lef.signals"
compare "$WORK/database.supplies" "$WORK/lef.supplies"
compare "$WORK/database.pins" "$WORK/lef.pins"
compare "$WORK/database.size" "$WORK/lef.size"
for library in "${libraries[@]}"; do
    name=$(basename "$library" .lib)
    compare "$WORK/database.signals" "$WORK/liberty.$name.signals"
    compare "$WORK/database.supplies" "$WORK/liberty.$name.supplies"
done

# Clock insertion falls from the slow to the fast corner in every grade and
# mode. A model written beside another corner's libraries keeps the slow
# delays.
for grade in $grades; do
    for mode in $modes; do
        insertions=""
        for extraction in $extractions; do
            insertions="$insertions $(cat "$WORK/liberty.${grade}_${mode}_$extraction.insertion")"
        done
        echo "$insertions" | awk 'NF == 3 && $1 > $2 && $2 > $3 {found = 1} END {exit !found}' ||
            fail "${grade}_$mode clk insertion at slow, typical and fast is$insertions ns, not falling"
    done
done

compare "$WORK/database.signals" "$WORK/netlist.signals"
[ ! -s "$WORK/netlist.supplies" ] || fail "the netlist without supplies has supply ports"
compare "$WORK/database.signals" "$WORK/supply_netlist.signals"
compare "$WORK/database.supplies" "$WORK/supply_netlist.supplies"
compare "$WORK/database.instances" "$WORK/supply_netlist.instances"

# The GDS is the one that DRC and LVS judged
[ "$(sha256sum < "$GDS")" = "$(sha256sum < "$VIEWS/teesta_acq.gds")" ] || fail "the GDS view is not $GDS"

echo "VIEWS CHECK PASS: $signal_count signals and $(wc -l < "$WORK/database.supplies") supplies agree in every view${periods}"
