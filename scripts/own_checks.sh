#!/bin/sh
# ============================================================================
# own_checks.sh -- the project's own sign-off checks against signoff/pending
# ============================================================================

# Usage: scripts/own_checks.sh KEY=TARGET ...
# Environment: MAKE_ARGS (passed to each make, for example WORK=FOLDER).
# Runs each make target. A failing target must stand in signoff/pending
# under its key (a key without a colon), else this script fails.

mkdir -p build/own_checks
status=0

for entry in "$@"; do
    key=${entry%%=*}
    target=${entry#*=}
    if make --no-print-directory $MAKE_ARGS "$target" > "build/own_checks/$key.log" 2>&1; then
        echo "pass  $key ($target)"
    elif grep -q "^$key " signoff/pending; then
        echo "open  $key ($target), listed in signoff/pending"
    else
        echo "FAIL  $key ($target), not listed in signoff/pending"
        status=1
    fi
done

test $status -eq 0 && echo "OWN-CHECKS PASS" || echo "OWN-CHECKS FAIL"
exit $status
