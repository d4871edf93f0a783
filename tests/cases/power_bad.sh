#!/bin/sh
# ============================================================================
# power_bad.sh -- power check with one SRAM always selected
# ============================================================================

# Usage: tests/cases/power_bad.sh DATABASE [SPEF]
# Environment: BAD_DIR (build/power_check/bad). Exits 2 if the copy cannot be
# made, otherwise with the status of the check, which must be 1.

DATABASE=$1
SPEF=${2:-}
BAD_DIR=${BAD_DIR:-build/power_check/bad}

test -r "$DATABASE" || exit 2
rm -rf "$BAD_DIR"
mkdir -p "$BAD_DIR" || exit 2

POWER_ODB="$DATABASE" BAD_ODB="$BAD_DIR/bad.odb" \
    openroad -no_init -exit tests/cases/power_bad.tcl > "$BAD_DIR/plant.log" 2>&1 || exit 2
grep -q '^A_MEN of ' "$BAD_DIR/plant.log" || exit 2

OUT_DIR="$BAD_DIR" scripts/check_power.sh "$BAD_DIR/bad.odb" $SPEF
