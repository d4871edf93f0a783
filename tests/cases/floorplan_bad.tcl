# ============================================================================
# floorplan_bad.tcl -- placed database with two planted floorplan faults
# ============================================================================

# Usage: openroad -no_init -exit tests/cases/floorplan_bad.tcl
# Environment: FLOORPLAN_ODB (good database), BAD_ODB (database to write).

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# A gain SRAM of the lowest row turned from MX to R0
foreach inst [$block getInsts] {
  if {[string match u_core/u_gain_table/* [$inst getName]] &&
      [[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# One standard cell moved into the monitor keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isFiller]} {
    $inst setLocation [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 3780}]
    break
  }
}

write_db $::env(BAD_ODB)
