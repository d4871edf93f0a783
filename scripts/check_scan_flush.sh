#!/bin/sh
# ============================================================================
# check_scan_flush.sh -- scan flush through every chain of a netlist
# ============================================================================

# Usage: scripts/check_scan_flush.sh [NETLIST]
# NETLIST is a Verilog netlist written by OpenROAD or a database (.odb).
# Environment: SCAN_NETLIST (when no argument is given), SCAN_CHAINS (chain
# list of the stitch, found in the reports folder beside the results when
# unset), OUT_DIR (build/scan_check), SCAN_TIMEOUT (seconds, 1800), PDK_ROOT.

NETLIST=${1:-$SCAN_NETLIST}
OUT_DIR=${OUT_DIR:-build/scan_check}
SCAN_TIMEOUT=${SCAN_TIMEOUT:-1800}
SCRIPTS=$(dirname "$0")

fail() {
    echo "FAIL  $1"
    echo "SCAN-FLUSH FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in tclsh iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
test -n "$PDK_ROOT" || fail "PDK_ROOT is not set"
test -n "$NETLIST" || fail "no netlist given (argument or SCAN_NETLIST)"
test -r "$NETLIST" || fail "cannot read $NETLIST"

CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v" \
             "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
             "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; do
    test -r "$model" || fail "cannot read $model"
done

rm -rf "$OUT_DIR/sim"
mkdir -p "$OUT_DIR/sim" || fail "cannot make $OUT_DIR/sim"
echo "note  input $NETLIST"

# Chain list of the stitch, when it was written
if [ -z "$SCAN_CHAINS" ]; then
    SCAN_CHAINS=$(dirname "$NETLIST" | sed 's#/results/#/reports/#')/scan_chains.txt
    test -r "$SCAN_CHAINS" || SCAN_CHAINS=""
elif [ ! -r "$SCAN_CHAINS" ]; then
    fail "cannot read chain list $SCAN_CHAINS"
fi

# ----------------------------------------------------------------------------
# Database to netlist
# ----------------------------------------------------------------------------

case "$NETLIST" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        NETLIST_ODB="$NETLIST" NETLIST_VERILOG="$OUT_DIR/sim/netlist.v" \
            openroad -no_init -exit "$SCRIPTS/roc_scan_netlist.tcl" > "$OUT_DIR/sim/netlist.log" 2>&1 \
            || fail "netlist not written, see $OUT_DIR/sim/netlist.log"
        NETLIST=$OUT_DIR/sim/netlist.v
        ;;
esac

# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------

tclsh "$SCRIPTS/roc_scan_trace.tcl" "$NETLIST" "$OUT_DIR/sim" $SCAN_CHAINS > "$OUT_DIR/sim/trace.log" 2>&1
trace_status=$?
cat "$OUT_DIR/sim/trace.log"
test $trace_status -le 1 || fail "netlist trace stopped, see $OUT_DIR/sim/trace.log"
test -r "$OUT_DIR/sim/flush.args" || fail "netlist trace ended without its results, see $OUT_DIR/sim/trace.log"
test -z "$SCAN_CHAINS" || echo "note  chain list $SCAN_CHAINS"

# The pattern is twice the longest chain, traced or listed, and 64 bits
longest=$(cat "$OUT_DIR/sim/traced_chains.txt" $SCAN_CHAINS |
          awk '$1 == "chain" && $3 == "length" && $4 > max { max = $4 } END { print max + 0 }')
test "$longest" -gt 0 || fail "no scan flop found on any chain"
bits=$((2 * longest + 64))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit's flops get a 0.1 ns clock-to-Q delay in a copy of their models.
# Without it a flop behind a longer clock path takes the new value of its
# neighbour, and a chain shifts twice in one cycle.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$CELL_MODELS/sg13g2_stdcell.v" \
    > "$OUT_DIR/sim/sg13g2_stdcell_q_delay.v" || fail "cannot copy the cell models"
grep -q 'buf #(0.1) (Q, ' "$OUT_DIR/sim/sg13g2_stdcell_q_delay.v" || fail "no flop output found in the cell models"

# FUNCTIONAL selects the SRAM models without timing checks
iverilog -g2012 -DFUNCTIONAL -s roc_scan_flush_tb -o "$OUT_DIR/sim/flush.vvp" \
    "$SCRIPTS/roc_scan_flush_tb.sv" "$SCRIPTS/roc_scan_pad_models.sv" \
    "$OUT_DIR/sim/sg13g2_stdcell_q_delay.v" "$CELL_MODELS/sg13g2_udp.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$NETLIST" > "$OUT_DIR/sim/compile.log" 2>&1 || fail "compile failed, see $OUT_DIR/sim/compile.log"

started=$(date +%s)
timeout "$SCAN_TIMEOUT" vvp -n "$OUT_DIR/sim/flush.vvp" +bits=$bits $(cat "$OUT_DIR/sim/flush.args") \
    > "$OUT_DIR/sim/flush.log" 2>&1
sim_status=$?
seconds=$(($(date +%s) - started))
grep -E '^(pass|FAIL|simulation)' "$OUT_DIR/sim/flush.log"
test $sim_status -ne 124 || fail "simulation stopped after the $SCAN_TIMEOUT s time-out"
grep -q '^simulation:' "$OUT_DIR/sim/flush.log" || fail "simulation ended without a verdict (exit $sim_status), see $OUT_DIR/sim/flush.log"
echo "note  simulation took $seconds s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

delivered=$(sed -n 's/^simulation: \([0-9]*\) of 8 chains deliver.*/\1/p' "$OUT_DIR/sim/flush.log")
if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || [ "$delivered" != 8 ]; then
    echo "SCAN-FLUSH FAIL (${delivered:-0} of 8 chains deliver, trace $([ $trace_status -eq 0 ] && echo clean || echo failed))"
    exit 1
fi
echo "SCAN-FLUSH PASS (8 chains, $longest flops in the longest, $bits bits each)"
