#!/bin/sh
# ============================================================================
# scan_flush_bad.sh -- scan flush check on a netlist with a broken link
# ============================================================================

# Usage: tests/cases/scan_flush_bad.sh [NETLIST]
# Environment: SCAN_NETLIST (when no argument is given), SCAN_CHAINS,
# BAD_DIR (build/scan_check/bad), BAD_FAULT (tie or swap). Exits 2 if the
# copy cannot be made, otherwise with the status of the check, which must
# be 1.

NETLIST=${1:-$SCAN_NETLIST}
BAD_DIR=${BAD_DIR:-build/scan_check/bad}

test -r "$NETLIST" || exit 2
rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2

# The chain list stays that of the good netlist
if [ -z "$SCAN_CHAINS" ]; then
    SCAN_CHAINS=$(dirname "$NETLIST" | sed 's#/results/#/reports/#')/scan_chains.txt
    test -r "$SCAN_CHAINS" || SCAN_CHAINS=""
fi

case "$NETLIST" in
    *.odb)
        NETLIST_ODB="$NETLIST" NETLIST_VERILOG="$BAD_DIR/good.v" \
            openroad -no_init -exit scripts/roc_scan_netlist.tcl > "$BAD_DIR/netlist.log" 2>&1 || exit 2
        NETLIST=$BAD_DIR/good.v
        ;;
esac

tclsh tests/cases/scan_flush_bad.tcl "$NETLIST" "$BAD_DIR/bad.v" ${BAD_FAULT:-tie} || exit 2

SCAN_CHAINS="$SCAN_CHAINS" OUT_DIR="$BAD_DIR" scripts/check_scan_flush.sh "$BAD_DIR/bad.v"
