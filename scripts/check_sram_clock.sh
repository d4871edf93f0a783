#!/bin/sh
# ============================================================================
# check_sram_clock.sh -- SRAM clock lead and input hold, both corners
# ============================================================================

# Usage: scripts/check_sram_clock.sh DATABASE [SPEF]
# Environment: OUT_DIR (build/sram_check), CORNERS (slow fast), THREADS (1 or
# 2), REPORT (scripts/report_sram_clock.tcl), PDK_ROOT, FLOW_HOME. Each corner
# is timed in a session of its own, with one thread each when THREADS is 2.
# Prints both tables, the leads and hold slack side by side, and SRAM-CLOCK
# PASS or SRAM-CLOCK FAIL. Exits 1 on any failure.

DATABASE=$1
SPEF=${2:-}
OUT_DIR=${OUT_DIR:-build/sram_check}
CORNERS=${CORNERS:-slow fast}
THREADS=${THREADS:-2}
REPORT=${REPORT:-scripts/report_sram_clock.tcl}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "FAIL  $1"
    echo "SRAM-CLOCK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad timeout awk; do
    command -v $tool > /dev/null || fail "cannot find $tool"
done
test -n "$PDK_ROOT" || fail "PDK_ROOT is not set"
test -n "$DATABASE" -a -r "$DATABASE" || fail "cannot read the database '$DATABASE'"
test -z "$SPEF" -o -r "$SPEF" || fail "cannot read the parasitics '$SPEF'"
test -r "$REPORT" || fail "cannot read $REPORT"
test "$THREADS" = 1 -o "$THREADS" = 2 || fail "THREADS must be 1 or 2"
for corner in $CORNERS; do
    case $corner in
        slow|fast) ;;
        *) fail "unknown corner $corner" ;;
    esac
done

mkdir -p "$OUT_DIR" || fail "cannot make $OUT_DIR"

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

run_corner() {
    started=$(date +%s)
    SRAM_CLOCK_CORNER=$1 SRAM_CLOCK_ODB=$DATABASE SRAM_CLOCK_SPEF=$SPEF THREADS=1 \
        timeout 1800 openroad -no_init -threads 1 -exit "$REPORT" > "$OUT_DIR/$1.log" 2>&1
    echo $? > "$OUT_DIR/$1.status"
    echo $(( $(date +%s) - started )) > "$OUT_DIR/$1.time"
}

rm -f "$OUT_DIR"/*.status
if [ "$THREADS" = 2 ]; then
    for corner in $CORNERS; do
        run_corner $corner &
    done
    wait
else
    for corner in $CORNERS; do
        run_corner $corner
    done
fi

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

failed=""
for corner in $CORNERS; do
    log=$OUT_DIR/$corner.log
    test -r "$OUT_DIR/$corner.status" || fail "the $corner session left no status"
    status=$(cat "$OUT_DIR/$corner.status")
    echo ""
    sed -n '/^SRAM clock lead/,$p' "$log" | grep -v '^SRAM-CLOCK '
    summary=$(grep "^SRAM-CLOCK $corner " "$log")
    test "$(echo "$summary" | grep -c .)" = 1 || fail "the $corner session prints no verdict (status $status), see $log"
    echo "$summary, $(cat "$OUT_DIR/$corner.time") s"
    case "$status:$summary" in
        "0:SRAM-CLOCK $corner PASS "*) ;;
        "1:SRAM-CLOCK $corner FAIL "*) failed="$failed $corner" ;;
        *) fail "the $corner session ends with status $status against its verdict, see $log" ;;
    esac
done

# Table rows run from the rule to the first blank line
echo ""
echo "Lead and worst hold slack (ns)"
echo ""
for corner in $CORNERS; do
    awk -v corner=$corner '
        /^-+$/ { rows = 1; next }
        rows && /^$/ { exit }
        rows { print corner, $1, $9, $10 }
    ' "$OUT_DIR/$corner.log"
done | awk -v corners="$CORNERS" '
    {
        lead[$2, $1] = $3
        hold[$2, $1] = $4
        if (!($2 in seen)) {
            seen[$2] = 1
            order[++count] = $2
        }
    }
    END {
        split(corners, names, " ")
        line = sprintf("%-22s", "Macro")
        for (n = 1; n in names; n++) {
            line = line sprintf(" %10s %10s", "Lead " names[n], "Hold " names[n])
        }
        print line
        for (i = 1; i <= count; i++) {
            line = sprintf("%-22s", order[i])
            for (n = 1; n in names; n++) {
                line = line sprintf(" %10s %10s", lead[order[i], names[n]], hold[order[i], names[n]])
            }
            print line
        }
        if (count != 13) {
            exit 1
        }
    }
' || fail "the tables do not list 13 macros"

echo ""
test -z "$failed" || fail "the check fails at the corners:$failed"
echo "SRAM-CLOCK PASS"
