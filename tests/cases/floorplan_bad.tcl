# ============================================================================
# floorplan_bad.tcl -- placed database with planted floorplan and scan faults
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

# Scan input behind a synchronizer first stage left open, so that its chain
# ends on the first stage and loses the flops after it
set opened ""
foreach inst [$block getInsts] {
  if {$opened ne "" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] ||
      ![string match *sync_stage1* [$inst getName]]} {
    continue
  }
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending] && $opened eq ""} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        set opened [[$iterm getInst] getName]
        $iterm disconnect
        break
      }
      if {$pin eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
}
if {$opened eq ""} {
  puts "no stitched synchronizer first stage found, scan fault not planted"
} else {
  puts "scan input of $opened left open"
}

write_db $::env(BAD_ODB)
