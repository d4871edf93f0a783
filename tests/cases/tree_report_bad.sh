#!/bin/sh
# ============================================================================
# tree_report_bad.sh -- tree report with missing SPEFs
# ============================================================================

# Usage: tests/cases/tree_report_bad.sh DATABASE
# Environment: BAD_DIR (build/tree_report/bad). Exits 2 if a SPEF that
# should be missing is found, otherwise with the status of the report,
# which must be 1.

DATABASE=$1
BAD_DIR=${BAD_DIR:-build/tree_report/bad}

rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2
slow_spef=$BAD_DIR/missing_slow.spef
fast_spef=$BAD_DIR/missing_fast.spef
test ! -e "$slow_spef" -a ! -e "$fast_spef" || exit 2

OUT_DIR="$BAD_DIR" THREADS=1 scripts/roc_tree_report.sh "$DATABASE" "$slow_spef" "$fast_spef"
