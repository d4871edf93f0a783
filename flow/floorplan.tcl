# ============================================================================
# floorplan.tcl -- monitor keep-out and scan flop replacement
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# A square of one sixth of the core side (458.64 um for the 2,751.84 um core)
# at the southwest core corner holds no cell and no wire below TopMetal1.
set keepout_side [expr {[$core dx] / 6}]
set keepout_x1   [$core xMin]
set keepout_y1   [$core yMin]
set keepout_x2   [expr {$keepout_x1 + $keepout_side}]
set keepout_y2   [expr {$keepout_y1 + $keepout_side}]

odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# The rows are cut back to the first site edge at or beyond the keep-out
# edge, so that no follow-pin rail is drawn in it and every row keeps the
# site grid of the others.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set name       [$row getName]
  set site       [$row getSite]
  set orient     [$row getOrient]
  set site_width [$site getWidth]
  set row_x      [expr {[$box xMin] + int(ceil(($keepout_x2 - [$box xMin]) / double($site_width))) * $site_width}]
  set sites      [expr {([$box xMax] - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x [$box yMin] $orient HORIZONTAL $sites $site_width
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop takes its scan twin now, since scan_replace crashes once the
# power grid is built. The chains are stitched after placement.
scan_replace
