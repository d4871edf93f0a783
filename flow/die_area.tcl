# ============================================================================
# die_area.tcl -- die and core outline from the core side
# ============================================================================

# Each die edge holds the seal ring gap, the bond pad and the I/O cell
# (70 + 70 + 180 um), then the core ring with its routing space (40 um).
# A 2,730 um core so needs a 3,450 um die.
set pad_ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set core_margin    [expr {$pad_ring_depth + $::env(CORE_RING_SPACE)}]
set die_side       [expr {round($::env(CORE_SIDE) + 2 * $core_margin)}]

# Core corners go on the cell grid, whose step of 30.24 um holds whole
# sites (0.48 um) and whole rows (3.78 um). The die side stays in whole
# microns, which the 1 um I/O sites and fillers need.
set cell_grid  30.24
set core_start [expr {ceil($core_margin / $cell_grid) * $cell_grid}]
set core_end   [expr {floor(($die_side - $core_margin) / $cell_grid) * $cell_grid}]

set ::env(DIE_AREA)  "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$core_start $core_start $core_end $core_end"
