#!/usr/bin/env bash
# =============================================================================
# clock_check.sh
# Core clock insertion and spread over modes and corners
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

DATABASE=${DATABASE:-build/final/teesta_acq.odb}
SPEF_DIR=${SPEF_DIR:-build/signoff/teesta_acq/parasitics}
WORK=${WORK:-build/clock_check}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

mkdir -p "$WORK"

# Parasitics files carry the sign-off corner names
declare -A spef_name=(
    [slow]=slow_1p08V_125C
    [typical]=typ_1p20V_25C
    [fast]=fast_1p32V_m40C
)

# -----------------------------------------------------------------------------
# One session for each mode and corner
# -----------------------------------------------------------------------------

# The three corners of a mode run side by side, one thread each
failed=0
for mode in func scan; do
    pids=()
    for corner in slow typical fast; do
        MODE=$mode CORNER=$corner DATABASE=$DATABASE \
        SPEF=$SPEF_DIR/${spef_name[$corner]}.spef \
        SDC=constraints/$mode.sdc \
        REPORT=$WORK/$mode.$corner.sinks \
            openroad -no_init -no_splash -threads 1 -exit scripts/clock_check.tcl \
            > "$WORK/$mode.$corner.log" 2>&1 &
        pids+=($!)
    done
    for index in 0 1 2; do
        wait "${pids[$index]}" || failed=1
    done
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

for mode in func scan; do
    for corner in slow typical fast; do
        log=$WORK/$mode.$corner.log
        if ! grep -h "^Clock clk\|^CLOCK " "$log"; then
            echo "CLOCK CHECK FAIL $mode $corner: no result in $log"
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "CLOCK CHECK FAIL"
    exit 1
fi
echo "CLOCK CHECK PASS"
