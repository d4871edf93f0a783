# ============================================================================
# macro_place.tcl -- SRAM rows, orientations and halos
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# SRAM instances of one master below an instance path, in name order
proc sram_instances {master path} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$path*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places an SRAM with its lower left corner at x, y in core coordinates
# (um) and blocks cells within the halo around it.
proc place_sram {name x y orientation} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die_x [expr {[$core xMin] / double($dbu) + $x}]
  set die_y [expr {[$core yMin] / double($dbu) + $y}]
  place_macro -macro_name $name -location [list $die_x $die_y] -orientation $orientation

  set inst [$block findInst $name]
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set wide_sram   RM_IHPSG13_1P_1024x64_c2_bm_bist
set narrow_sram RM_IHPSG13_1P_256x32_c2_bm_bist

set gain_srams  [sram_instances $wide_sram   u_core/u_gain_table/]
set frame_srams [sram_instances $wide_sram   u_core/u_frame_buf/]
set dt_srams    [sram_instances $narrow_sram u_core/u_dt_table/]

if {[llength $gain_srams] != 4 || [llength $frame_srams] != 8 || [llength $dt_srams] != 1} {
  utl::error FLW 910 "Expected 4 gain, 8 frame and 1 dead-time SRAM,\
    found [llength $gain_srams], [llength $frame_srams] and [llength $dt_srams]."
}

set sram_master [[ord::get_db] findMaster $wide_sram]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Rows and columns
# ----------------------------------------------------------------------------

# Two columns leave a 200 um read spine between them, and the packer
# strip east of them. Rows face in pairs, MX below and R0 above, so that
# the pins on the bottom edge of the LEF face a shared 100 um channel. The
# backs of adjacent pairs are kept apart by two halos. Above the 250 um
# south band, rows 1 to 6 start at
#   250, 686.46, 1042.92, 1479.38, 1835.84 and 2272.30 um
# and the top of row 6 is at 2608.76 um, below the north strip.
set column_west 760.0
set spine       200.0
set column_east [expr {$column_west + $sram_width + $spine}]
set south_band  250.0
set channel     100.0
set back_gap    [expr {2 * [lindex $::env(MACRO_PLACE_HALO) 1]}]

set row_y [list $south_band]
for {set row 1} {$row < 6} {incr row} {
  set gap [expr {$row % 2 ? $channel : $back_gap}]
  lappend row_y [expr {[lindex $row_y end] + $sram_height + $gap}]
}
set row_orientation {MX R0 MX R0 MX R0}

# Gain banks k fill rows 1 and 2, frame macros m = 4 * buffer + bank rows 3
# to 6, two to a row, west column first.
set index 0
foreach name [concat $gain_srams $frame_srams] {
  set row [expr {$index / 2}]
  set x   [expr {$index % 2 ? $column_east : $column_west}]
  place_sram $name $x [lindex $row_y $row] [lindex $row_orientation $row]
  incr index
}

# The dead-time SRAM sits north of the pipe with its pins facing south to
# it, between the west band (x 0 to 250) and the west column.
set dt_master [[ord::get_db] findMaster $narrow_sram]
set dt_width  [expr {[$dt_master getWidth] / double($dbu)}]
set dt_x      [expr {(250.0 + $column_west - $dt_width) / 2}]
set dt_y      955.0
place_sram [lindex $dt_srams 0] $dt_x $dt_y R0

# ----------------------------------------------------------------------------
# Packer strip
# ----------------------------------------------------------------------------

# The packer is held to the strip east of the macro columns, beside the
# link pads. Left free, it follows the frame read data into the spine
# between the columns, which then lacks room for the read select. A 40 um
# gap between the east column and the strip leaves the channel wires room
# to turn north and south. The strip edge lies on the site grid, since the
# legalizer cannot place a cell in a site that the edge cuts.
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_gap    40.0
set strip_offset [expr {round(($column_east + $sram_width + [lindex $::env(MACRO_PLACE_HALO) 0] + $strip_gap) * $dbu)}]
set strip_x1 [expr {[$core xMin] + int(ceil($strip_offset / double($site_width))) * $site_width}]
set packer_region [odb::dbRegion_create $block packer_strip]
$packer_region setRegionType INCLUSIVE
odb::dbBox_create $packer_region $strip_x1 [$core yMin] [$core xMax] [$core yMax]
set packer_group [odb::dbGroup_create $packer_region packer]
foreach inst [$block getInsts] {
  if {[string match u_core/u_packer/* [$inst getName]]} {
    $packer_group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Global routing overflowed where the frame read data leaves the channels,
# because the placer had filled the channel ends with logic. Soft blockages
# keep global placement out of the last 40 um of each channel end and out
# of the gap to the packer strip. Repair buffers may still go there.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}] \
    [expr {[$core xMin] + round($x2 * $dbu)}] [expr {[$core yMin] + round($y2 * $dbu)}]]
  $blockage setSoft
}

set mouth 40.0
foreach lower_row {0 2 4} {
  set y1 [expr {[lindex $row_y $lower_row] + $sram_height}]
  set y2 [lindex $row_y [expr {$lower_row + 1}]]
  foreach x [list $column_west $column_east] {
    soft_blockage $x $y1 [expr {$x + $mouth}] $y2
    soft_blockage [expr {$x + $sram_width - $mouth}] $y1 [expr {$x + $sram_width}] $y2
  }
}

set gap_x1 [expr {$column_east + $sram_width + [lindex $::env(MACRO_PLACE_HALO) 0]}]
set gap_x2 [expr {($strip_x1 - [$core xMin]) / double($dbu)}]
soft_blockage $gap_x1 [lindex $row_y 0] $gap_x2 [expr {[lindex $row_y 5] + $sram_height}]
