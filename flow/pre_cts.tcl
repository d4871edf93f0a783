# ============================================================================
# pre_cts.tcl -- release the packer strip before the clock tree
# ============================================================================

# The legalizer keeps every cell outside the packer group out of the packer
# strip, so clock buffers that the tree builder puts there cannot be placed
# (DPL-0036). The strip has served global placement by now and is removed,
# which leaves the packer where it was placed.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
