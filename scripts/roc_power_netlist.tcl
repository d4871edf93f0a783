# ============================================================================
# roc_power_netlist.tcl -- simulation netlist and macro monitors from a database
# ============================================================================

# Environment: POWER_ODB (database), POWER_OUT (folder for netlist.v,
# binds.sv and masters.txt).

set odb_file $::env(POWER_ODB)
set out_dir  $::env(POWER_OUT)

if {[catch {read_db $odb_file} message]} {
  puts "POWER-NETLIST FAIL cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]

write_verilog $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Masters in use
# ----------------------------------------------------------------------------

set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}

set binds   [open $out_dir/binds.sv w]
set masters [open $out_dir/masters.txt w]
set macros  0

foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $masters "$name [$master getType] $signals [dict get $used $name]"

  if {[$master getType] eq "BLOCK"} {
    puts $binds "bind $name roc_power_monitor u_power_monitor (.*);"
    incr macros [dict get $used $name]
  }
}

close $binds
close $masters
puts "POWER-NETLIST instances [llength [$block getInsts]] masters [dict size $used] macros $macros"
