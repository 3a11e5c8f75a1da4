#!/usr/bin/env bash
# =============================================================================
# detect_equivalence.sh
# Proof that detection matches a previous revision
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

REFERENCE=${REFERENCE:-6c2626f}
WORK=${WORK:-build/detect_equivalence}
DEPTH=${DEPTH:-24}

for tool in git yosys sby z3; do
    command -v "$tool" > /dev/null || { echo "DETECT EQUIVALENCE FAIL: $tool not found" >&2; exit 1; }
done

rm -rf "$WORK"
mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# SOURCE_ROOT points at another copy of the RTL, to prove an edit
SOURCE_ROOT=${SOURCE_ROOT:-.}

git show "$REFERENCE:rtl/detect_accumulate.sv" \
    | sed 's/^module detect_accumulate (/module detect_accumulate_reference (/' > "$WORK/detect_accumulate_reference.sv"
grep -q '^module detect_accumulate_reference (' "$WORK/detect_accumulate_reference.sv" \
    || { echo "DETECT EQUIVALENCE FAIL: no detect_accumulate in $REFERENCE" >&2; exit 1; }

# The grid macro's read word is free. The clock gate is modelled open, so
# that the proof runs on one clock. Its enable is the same logic in both
# revisions and reaches an output as detect_idle, and every register that
# it stops is read only under a valid flag that loads with it.
cat > "$WORK/grid_macro.sv" <<'VERILOG'
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);
    (* anyseq *) logic [63:0] word;
    assign A_DOUT = word;
endmodule
VERILOG

# Both revisions hold the same squarer, so its square is left free and
# equal in both, which keeps the multipliers out of the solver
cat > "$WORK/squarer.sv" <<'VERILOG'
module squarer (
    input  logic               clk,
    input  logic signed [15:0] operand,
    output logic        [30:0] square
);
    (* anyseq *) logic [30:0] value;
    assign square = value;
endmodule
VERILOG

cat > "$WORK/clock_gate_cell.v" <<'VERILOG'
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
    assign GCLK = CLK;
endmodule
VERILOG

sources=(
    "$WORK/grid_macro.sv"
    "$WORK/clock_gate_cell.v"
    "$SOURCE_ROOT/rtl/clock_gate.sv"
    "$SOURCE_ROOT/rtl/sram_sp_256x64.sv"
    "$WORK/squarer.sv"
    "$SOURCE_ROOT/rtl/detect_accumulate.sv"
    "$WORK/detect_accumulate_reference.sv"
    tests/detect_equivalence.sv
)

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# Each revision's own assertions (lane and bank slots) become assumptions on
# the inputs. Every flip-flop starts at zero in both revisions, so that the
# registers without a reset start alike, and rst_n is low in the first
# cycle. The engine is ABC's bit-level BMC, which needs no arithmetic
# solver for the 32-bit sums.
{
    echo "[options]"
    echo "mode bmc"
    echo "depth $DEPTH"
    echo
    echo "[engines]"
    echo "abc bmc3"
    echo
    echo "[script]"
    echo "read_slang --top detect_equivalence ${sources[*]##*/}"
    echo "hierarchy -top detect_equivalence"
    echo "proc"
    echo "flatten"
    echo "chformal -assert2assume c:implementation.* c:reference.*"
    echo "select -assert-count 12 t:\$check r:FLAVOR=assume %i"
    echo "setundef -undriven -anyseq"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in "${sources[@]}"; do
        echo "$file"
    done
} > "$WORK/detect_equivalence.sby"

if sby -f -d "$WORK/proof" "$WORK/detect_equivalence.sby" > "$WORK/sby.log" 2>&1 \
        && grep -q 'DONE (PASS' "$WORK/sby.log"; then
    echo "DETECT EQUIVALENCE PASS: $DEPTH steps against $REFERENCE"
else
    tail -20 "$WORK/sby.log" >&2
    echo "DETECT EQUIVALENCE FAIL: see $WORK/sby.log" >&2
    exit 1
fi
