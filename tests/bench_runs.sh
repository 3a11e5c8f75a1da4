#!/usr/bin/env bash
# =============================================================================
# bench_runs.sh
# Chip testbench runs beyond the sign-off bench
# =============================================================================

# The sign-off bench holds twelve runs at most, and all twelve are taken, so
# these runs of the same testbench are built and run here at both grades.
#   leftover    a capture segment left in buffer 0 at done, then a new start
#   start_race  START written across the completion, a core cycle a step

set -euo pipefail
cd "$(dirname "$0")/.."

SOURCE_ROOT=${SOURCE_ROOT:-.}
WORK=${WORK:-build/bench_runs}
THREADS=${THREADS:-2}
RUN_SECONDS=${RUN_SECONDS:-300}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

runs=(leftover start_race)
periods=(7.3 6.9)

for tool in yosys verilator python3 timeout; do
    command -v "$tool" > /dev/null || { echo "BENCH RUNS FAIL: $tool not found" >&2; exit 1; }
done

rm -rf "$WORK"
mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# SOURCE_ROOT points at another copy of the RTL, to run the bench on an edit
rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$SOURCE_ROOT")
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

for file in $rtl_files $bench_files scripts/scan_shift_cells.v "${sram_models[@]}"; do
    [ -f "$file" ] || { echo "BENCH RUNS FAIL: $file missing" >&2; exit 1; }
done

# -----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# -----------------------------------------------------------------------------

# The clock gate has no Liberty function and takes its model from the scan
# shift check
yosys -q -l "$WORK/models.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $WORK/cell_models.v
" || { echo "BENCH RUNS FAIL: cell models" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -j "$THREADS" --build-jobs "$THREADS" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --top-module teesta_acq_tb --Mdir "$WORK/obj" -o teesta_acq_tb \
    "$WORK/cell_models.v" scripts/scan_shift_cells.v "${sram_models[@]}" $rtl_files $bench_files \
    > "$WORK/verilator.log" 2>&1 || { tail -20 "$WORK/verilator.log" >&2; echo "BENCH RUNS FAIL: build" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failed=0
total=0
for run in "${runs[@]}"; do
    for period in "${periods[@]}"; do
        log="$WORK/${run}_$period.log"
        status=0
        total=$((total + 1))
        timeout "$RUN_SECONDS" "$WORK/obj/teesta_acq_tb" +test=$run +period_ns=$period +verilator+rand+reset+2 \
            > "$log" 2>&1 || status=$?
        if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$log"; then
            echo "$run at $period ns: FAIL (exit $status)"
            grep -m 10 'MISMATCH\|BENCH FAIL' "$log" || true
            failed=$((failed + 1))
        else
            echo "$run at $period ns: pass, $(grep -c 'MISMATCH' "$log") mismatches"
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "BENCH RUNS FAIL: $failed of $total runs"
    exit 1
fi
echo "BENCH RUNS PASS: $total runs"
