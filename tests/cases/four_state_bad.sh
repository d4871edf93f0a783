#!/bin/sh
# ============================================================================
# four_state_bad.sh -- four-state check on RTL with one reset removed
# ============================================================================

# Usage: tests/cases/four_state_bad.sh
# Environment: BAD_DIR (build/four_state/bad). Exits 2 if the copy cannot be
# made, otherwise with the status of the check, which must be 1.

BAD_DIR=${BAD_DIR:-build/four_state/bad}

rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2
cp -r rtl "$BAD_DIR/rtl" || exit 2
patch -p1 -s -d "$BAD_DIR" < tests/cases/four_state_bad.patch || exit 2

RTL_DIR="$BAD_DIR/rtl" OUT_DIR="$BAD_DIR" scripts/check_four_state.sh
