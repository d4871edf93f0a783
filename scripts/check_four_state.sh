#!/bin/sh
# ============================================================================
# check_four_state.sh -- four-state reset simulation of roc_chip
# ============================================================================

# Usage: scripts/check_four_state.sh
# Environment: RTL_DIR (rtl), OUT_DIR (build/four_state), PDK_ROOT.

RTL_DIR=${RTL_DIR:-rtl}
OUT_DIR=${OUT_DIR:-build/four_state}

fail() {
    echo "$1"
    echo "FOUR-STATE FAIL"
    exit 1
}

test -n "$PDK_ROOT" || fail "PDK_ROOT is not set"
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit SRAM models, read in place
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    test -r "$SRAM_MODELS/$model.v" || fail "cannot read $SRAM_MODELS/$model.v"
done
test -r "$RTL_DIR/roc_chip.sv" || fail "cannot read $RTL_DIR/roc_chip.sv"
mkdir -p "$OUT_DIR" || fail "cannot make $OUT_DIR"

# FUNCTIONAL selects the kit's model without timing checks
iverilog -g2012 -DFUNCTIONAL -s roc_four_state_tb -o "$OUT_DIR/four_state.vvp" \
    scripts/roc_four_state_tb.sv scripts/roc_cell_models.sv \
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$RTL_DIR"/*.sv > "$OUT_DIR/compile.log" 2>&1 || fail "compile failed, see $OUT_DIR/compile.log"

vvp -n "$OUT_DIR/four_state.vvp" > "$OUT_DIR/sim.log" 2>&1
status=$?
grep -v 'finish called\|^FOUR-STATE' "$OUT_DIR/sim.log"
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$OUT_DIR/sim.log"; then
    fail "simulation failed (exit $status), see $OUT_DIR/sim.log"
fi
echo "FOUR-STATE PASS"
