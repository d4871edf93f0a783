#!/bin/sh
# ============================================================================
# sram_clock_bad.sh -- SRAM clock check with three macro clocks moved
# ============================================================================

# Usage: tests/cases/sram_clock_bad.sh DATABASE [SPEF]
# Environment: BAD_DIR (build/sram_check/bad). Runs the slow corner through
# tests/cases/sram_clock_bad.tcl. Exits 2 if the faults were not planted,
# otherwise with the status of the check, which must be 1.

DATABASE=$1
SPEF=${2:-}
BAD_DIR=${BAD_DIR:-build/sram_check/bad}

rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2

OUT_DIR="$BAD_DIR" CORNERS=slow THREADS=1 REPORT=tests/cases/sram_clock_bad.tcl \
    scripts/check_sram_clock.sh "$DATABASE" $SPEF
status=$?

test "$(grep -c '^planted ' "$BAD_DIR/slow.log")" = 3 || exit 2
exit $status
