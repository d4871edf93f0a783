# ============================================================================
# scan_order_bad.tcl -- scan reorder on chains with a planted fault
# ============================================================================

# Usage: openroad -no_init -exit tests/cases/scan_order_bad.tcl
# Environment: SCAN_ODB (database after the clock tree), BAD_FAULT (inverter
# or fork), REPORTS_DIR (folder for the chain list). The inverter fault puts
# an inverter in front of one scan input, the fork fault hangs a second scan
# input on the same flop output. Exits 2 if the fault was not planted, 1 if
# flow/scan_order.tcl stops on it, 0 if the reorder goes through.

set fault [expr {[info exists ::env(BAD_FAULT)] ? $::env(BAD_FAULT) : "inverter"}]
set expected [dict get {inverter FLW-0955 fork FLW-0957} $fault]

if {[catch {read_db $::env(SCAN_ODB)} message]} {
  puts "cannot read $::env(SCAN_ODB): $message"
  exit 2
}
set block [ord::get_db_block]

# Two scan flops, each driven on its scan input by another flop's Q
set targets {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [llength $targets] == 2} {
    continue
  }
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL"} {
    lappend targets $scan_input
  }
}
if {[llength $targets] < 2} {
  puts "no scan input driven straight from a flop in $::env(SCAN_ODB)"
  exit 2
}
lassign $targets scan_input other_input
set source [$scan_input getNet]

if {$fault eq "inverter"} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_order_bad_inverter]
  set inverted [odb::dbNet_create $block scan_order_bad_inverted]
  lassign [[$scan_input getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $source
  [$inverter findITerm Y] connect $inverted
  $scan_input disconnect
  $scan_input connect $inverted
  puts "planted inverter in front of [[$scan_input getInst] getName]/SCD"
} else {
  $other_input disconnect
  $other_input connect $source
  puts "planted [[$other_input getInst] getName]/SCD on [$source getName]"
}

proc reorder {} {
  source flow/scan_order.tcl
}

if {[catch reorder message]} {
  puts "scan_order stopped: $message"
  exit [expr {[string match *$expected* $message] ? 1 : 2}]
}
puts "scan_order went through the planted $fault"
exit 0
