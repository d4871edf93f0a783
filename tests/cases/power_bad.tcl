# ============================================================================
# power_bad.tcl -- database copy with one SRAM always selected
# ============================================================================

# Usage: openroad -no_init -exit tests/cases/power_bad.tcl
# Environment: POWER_ODB (good database), BAD_ODB (copy to write). The A_MEN
# pin of the first SRAM by name moves onto the net of a tie-high cell.

if {[catch {read_db $::env(POWER_ODB)} message]} {
  puts "cannot read $::env(POWER_ODB): $message"
  exit 2
}
set block [ord::get_db_block]

set macros {}
set high ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]]} {
    lappend macros [list [$inst getName] $inst]
  }
  if {$high eq "" && [$master getName] eq "sg13g2_tiehi"} {
    set high [[$inst findITerm L_HI] getNet]
  }
}
if {![llength $macros] || $high eq "" || $high eq "NULL"} {
  puts "no SRAM or no tie-high net in $::env(POWER_ODB)"
  exit 2
}

set macro [lindex [lsort -index 0 $macros] 0 1]
set pin [$macro findITerm A_MEN]
$pin disconnect
$pin connect $high
puts "A_MEN of [$macro getName] now on [$high getName]"

write_db $::env(BAD_ODB)
