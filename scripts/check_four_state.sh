#!/bin/sh
# ============================================================================
# check_four_state.sh -- four-state reset simulation of roc_chip
# ============================================================================

# Usage: scripts/check_four_state.sh [NETLIST]
# Without NETLIST the RTL is simulated. NETLIST is a Verilog netlist written
# by OpenROAD or a database (.odb), simulated with the kit's cell models.
# Environment: RTL_DIR (rtl), FOUR_STATE_NETLIST (when no argument is given),
# OUT_DIR (build/four_state, build/scan_check/four_state for a netlist),
# FOUR_STATE_TIMEOUT (seconds, 900), PDK_ROOT.

RTL_DIR=${RTL_DIR:-rtl}
NETLIST=${1:-$FOUR_STATE_NETLIST}
FOUR_STATE_TIMEOUT=${FOUR_STATE_TIMEOUT:-900}
SCRIPTS=$(dirname "$0")
if [ -n "$NETLIST" ]; then
    OUT_DIR=${OUT_DIR:-build/scan_check/four_state}
else
    OUT_DIR=${OUT_DIR:-build/four_state}
fi

fail() {
    echo "$1"
    echo "FOUR-STATE FAIL"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
test -n "$PDK_ROOT" || fail "PDK_ROOT is not set"
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit SRAM models, read in place
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    test -r "$SRAM_MODELS/$model.v" || fail "cannot read $SRAM_MODELS/$model.v"
done
mkdir -p "$OUT_DIR" || fail "cannot make $OUT_DIR"

# ----------------------------------------------------------------------------
# Design: RTL or netlist
# ----------------------------------------------------------------------------

if [ -z "$NETLIST" ]; then
    test -r "$RTL_DIR/roc_chip.sv" || fail "cannot read $RTL_DIR/roc_chip.sv"
    echo "RTL in $RTL_DIR"
    set -- "$SCRIPTS/roc_cell_models.sv" "$RTL_DIR"/*.sv
else
    test -r "$NETLIST" || fail "cannot read $NETLIST"
    echo "netlist $NETLIST"
    case "$NETLIST" in
        *.odb)
            command -v openroad > /dev/null || fail "openroad not found"
            NETLIST_ODB="$NETLIST" NETLIST_VERILOG="$OUT_DIR/netlist.v" \
                openroad -no_init -exit "$SCRIPTS/roc_scan_netlist.tcl" > "$OUT_DIR/netlist.log" 2>&1 \
                || fail "netlist not written, see $OUT_DIR/netlist.log"
            NETLIST=$OUT_DIR/netlist.v
            ;;
    esac
    for model in sg13g2_stdcell sg13g2_udp; do
        test -r "$CELL_MODELS/$model.v" || fail "cannot read $CELL_MODELS/$model.v"
    done

    # The kit's flops get a 0.1 ns clock-to-Q delay in a copy of their
    # models. Without it a flop behind a longer clock path takes the new
    # value of the flop that feeds it.
    sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$CELL_MODELS/sg13g2_stdcell.v" \
        > "$OUT_DIR/sg13g2_stdcell_q_delay.v" || fail "cannot copy the cell models"
    grep -q 'buf #(0.1) (Q, ' "$OUT_DIR/sg13g2_stdcell_q_delay.v" || fail "no flop output found in the cell models"
    set -- "$SCRIPTS/roc_scan_pad_models.sv" "$OUT_DIR/sg13g2_stdcell_q_delay.v" "$CELL_MODELS/sg13g2_udp.v" "$NETLIST"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# FUNCTIONAL selects the kit's SRAM model without timing checks
iverilog -g2012 -DFUNCTIONAL -s roc_four_state_tb -o "$OUT_DIR/four_state.vvp" \
    "$SCRIPTS/roc_four_state_tb.sv" \
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$@" > "$OUT_DIR/compile.log" 2>&1 || fail "compile failed, see $OUT_DIR/compile.log"

timeout "$FOUR_STATE_TIMEOUT" vvp -n "$OUT_DIR/four_state.vvp" > "$OUT_DIR/sim.log" 2>&1
status=$?
grep -v 'finish called\|^FOUR-STATE' "$OUT_DIR/sim.log"
test $status -ne 124 || fail "simulation stopped after the $FOUR_STATE_TIMEOUT s time-out"
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$OUT_DIR/sim.log"; then
    fail "simulation failed (exit $status), see $OUT_DIR/sim.log"
fi
echo "FOUR-STATE PASS"
