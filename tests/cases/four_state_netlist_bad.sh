#!/bin/sh
# ============================================================================
# four_state_netlist_bad.sh -- four-state check on a netlist with one reset cut
# ============================================================================

# Usage: tests/cases/four_state_netlist_bad.sh [NETLIST]
# Environment: FOUR_STATE_NETLIST (when no argument is given), BAD_DIR
# (build/scan_check/four_state_bad). Exits 2 if the copy cannot be made,
# otherwise with the status of the check, which must be 1.

NETLIST=${1:-$FOUR_STATE_NETLIST}
BAD_DIR=${BAD_DIR:-build/scan_check/four_state_bad}

test -r "$NETLIST" || exit 2
rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2

case "$NETLIST" in
    *.odb)
        NETLIST_ODB="$NETLIST" NETLIST_VERILOG="$BAD_DIR/good.v" \
            openroad -no_init -exit scripts/roc_scan_netlist.tcl > "$BAD_DIR/netlist.log" 2>&1 || exit 2
        NETLIST=$BAD_DIR/good.v
        ;;
esac

tclsh tests/cases/four_state_netlist_bad.tcl "$NETLIST" "$BAD_DIR/bad.v" || exit 2

OUT_DIR="$BAD_DIR" scripts/check_four_state.sh "$BAD_DIR/bad.v"
