#!/bin/sh
# ============================================================================
# signal_layers_bad.sh -- DEF copy with one net routed on TopMetal2
# ============================================================================

# Usage: tests/cases/signal_layers_bad.sh DEF BAD_DEF
# Adds a TopMetal2 segment to the first routed net of the NETS section.
# Exits 2 if no net could be changed.

awk '
/^NETS /    { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && !planted && /\+ ROUTED / {
    sub(/\+ ROUTED /, "+ ROUTED TopMetal2 ( 1000 1000 ) ( 2000 * )\n      NEW ")
    planted = 1
}
{ print }
END { if (!planted) exit 2 }' "$1" > "$2"
