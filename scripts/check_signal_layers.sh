#!/bin/sh
# ============================================================================
# check_signal_layers.sh -- signal routing stays on Metal1 to Metal5
# ============================================================================

# Usage: scripts/check_signal_layers.sh DEF
# Reads the routed signal nets of a DEF (its NETS section; the chip's port
# terminals on the bond pads stand in PINS) and fails on any wire or via
# above Metal5.

def_file=$1

fail() {
    echo "FAIL  $1"
    echo "SIGNAL-LAYERS FAIL"
    exit 1
}

test -n "$def_file" || fail "no DEF given"
test -r "$def_file" || fail "cannot read $def_file"
grep -q '^NETS ' "$def_file" || fail "$def_file has no NETS section"

awk '
/^NETS /     { in_nets = 1; next }
/^END NETS/  { in_nets = 0; done = 1; next }
in_nets && /^ *- / { net = $2; nets++ }
in_nets && /TopMetal|TopVia/ {
    high++
    if (high <= 5) print "FAIL  net " net " has a shape above Metal5: " $0
}
END {
    if (!done) { print "FAIL  NETS section not closed"; print "SIGNAL-LAYERS FAIL"; exit 1 }
    printf "signal nets read: %d, shapes above Metal5: %d\n", nets, high
    if (nets == 0) { print "FAIL  no signal net read"; print "SIGNAL-LAYERS FAIL"; exit 1 }
    if (high > 0) { print "SIGNAL-LAYERS FAIL"; exit 1 }
    print "SIGNAL-LAYERS PASS"
}' "$def_file"
