#!/bin/sh
# ============================================================================
# seal_ring.sh -- kit seal ring around the die
# ============================================================================

# Usage: flow/seal_ring.sh DEF GDS
# The die outline is read from DEF, and the kit's seal ring of that size is
# written to GDS, with its EdgeSeal boundary on the die edge.

set -e

def_file=$1
gds_file=$2
if [ -z "$def_file" ] || [ -z "$gds_file" ]; then
    echo "usage: $0 DEF GDS"
    exit 1
fi
if [ ! -f "$def_file" ]; then
    echo "seal ring: no DEF at $def_file"
    exit 1
fi

# Die outline
die=$(awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
           /^DIEAREA/ { if (NF != 10 || !units) exit
                        printf "%.3f %.3f %.3f %.3f", $3 / units, $4 / units, ($7 - $3) / units, ($8 - $4) / units
                        exit }' "$def_file")
set -- $die
if [ $# -ne 4 ]; then
    echo "seal ring: $def_file has no rectangular DIEAREA after its UNITS line"
    exit 1
fi
echo "seal ring: die at ($1, $2), $3 x $4 um"

# Kit seal ring
# The script wants the kit's technology for its PCell library.
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/$PDK/libs.tech/klayout
mkdir -p "$(dirname "$gds_file")"
rm -f "$gds_file"
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
    -rd width="$3" -rd height="$4" -rd offset_x="$1" -rd offset_y="$2" \
    -rd output="$gds_file"
if [ ! -s "$gds_file" ]; then
    echo "seal ring: sealring.py wrote no $gds_file"
    exit 1
fi
