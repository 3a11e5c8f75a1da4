#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh
# Scan shift simulation of the placed netlist
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

DATABASE=${DATABASE:-build/pnr/4_place.odb}
PLACE_LOG=${PLACE_LOG:-${DATABASE%.odb}.log}
WORK=${WORK:-build/scan_shift}
THREADS=${THREADS:-4}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# NETLIST replaces the database's netlist, to run the check on an edited copy
if [ -z "${NETLIST:-}" ]; then
    NETLIST=$WORK/teesta_acq_placed.v
    DATABASE=$DATABASE NETLIST=$NETLIST \
        openroad -no_init -no_splash -exit scripts/scan_shift.tcl > "$WORK/netlist.log" 2>&1
fi

# -----------------------------------------------------------------------------
# Chain lengths from the stitching step
# -----------------------------------------------------------------------------

lengths=()
for chain in 0 1 2 3; do
    length=$(sed -n "s/^Chain $chain: \([0-9]*\) flops$/\1/p" "$PLACE_LOG")
    if [ -z "$length" ]; then
        echo "SCAN FAIL: $PLACE_LOG gives no length for chain $chain" >&2
        exit 1
    fi
    lengths+=("+length$chain=$length")
done

# Every scan flop must be on a chain, except the spare flops, which are
# tied off and left out by name
flop_pattern='^ *sg13g2_sdfrbpq?_[0-9]+ '
spare_pattern='^ *sg13g2_sdfrbpq?_[0-9]+ +\\?spare_[0-9]+_'
spare_flops=$(grep -cE "$spare_pattern" "$NETLIST" || true)
scan_flops=$(grep -E "$flop_pattern" "$NETLIST" | grep -cvE "$spare_pattern" || true)
stitched=$(( ${lengths[0]#*=} + ${lengths[1]#*=} + ${lengths[2]#*=} + ${lengths[3]#*=} ))
echo "scan flops in netlist: $scan_flops, stitched: $stitched, spare flops left out: $spare_flops"
if [ "$scan_flops" -ne "$stitched" ]; then
    echo "SCAN FAIL: $scan_flops scan flops, $stitched on chains" >&2
    exit 1
fi

# -----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# -----------------------------------------------------------------------------

stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# SRAMs stay black boxes, since they are disabled in test mode and no scan
# flop takes their outputs while shifting
yosys -q -l "$WORK/models.log" -p "
    read_liberty -ignore_miss_func $stdcell_lib
    read_liberty -ignore_miss_func $io_lib
    write_verilog -noattr $WORK/cell_models.v
    design -reset
    $(for macro in 1P_256x48 1P_256x32 1P_256x64 2P_256x32; do
        echo "read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib"
    done)
    write_verilog -noattr -blackboxes $WORK/sram_models.v
"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb --Mdir "$WORK/obj" -o scan_shift_tb \
    scripts/scan_shift_tb.sv scripts/scan_shift_cells.v \
    "$WORK/cell_models.v" "$WORK/sram_models.v" "$NETLIST" \
    > "$WORK/verilator.log" 2>&1 || { tail -20 "$WORK/verilator.log" >&2; echo "SCAN FAIL: build" >&2; exit 1; }

"$WORK/obj/scan_shift_tb" "${lengths[@]}" +seed=${SEED:-1} | tee "$WORK/scan_shift.log"
exit "${PIPESTATUS[0]}"
