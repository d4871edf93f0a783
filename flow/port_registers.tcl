# ============================================================================
# port_registers.tcl -- pad path registers and their clock delay chains
# ============================================================================

# Sign-off holds these registers near the mean clock arrival of their
# clock. The search runs through combinational cells from each pad's core
# pin to the first registers, and leaves out the clock, reset and test
# pads.

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_pad {inst} {
  return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc registers_after {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 24 || [info exists ::port_nets_seen([$net getName])]} {
    return {}
  }
  set ::port_nets_seen([$net getName]) 1
  set found {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      if {[[$load getMTerm] getName] in {D SCD}} {
        lappend found $inst
      }
      continue
    }
    if {[is_pad $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        lappend found {*}[registers_after $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc registers_before {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 24 || [info exists ::port_nets_seen([$net getName])]} {
    return {}
  }
  set ::port_nets_seen([$net getName]) 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {[is_pad $inst] || [[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
      lappend found {*}[registers_before $input [expr {$depth + 1}]]
    }
  }
  return $found
}

proc port_registers {} {
  set port_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_pad $inst]} {
      continue
    }
    set name [$inst getName]
    if {$name in {u_pad_core_clk u_pad_ring_clk u_pad_rst_n u_pad_test_mode u_pad_test_scan_en}} {
      continue
    }
    array unset ::port_nets_seen
    set p2c [$inst findITerm p2c]
    set c2p [$inst findITerm c2p]
    if {$p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
      foreach register [registers_after $p2c 0] {
        dict set port_registers [$register getName] $register
      }
    }
    if {$c2p ne "NULL" && [$c2p getNet] ne "NULL"} {
      foreach register [registers_before $c2p 0] {
        dict set port_registers [$register getName] $register
      }
    }
  }
  return $port_registers
}

# A chain of delay cells and a drive buffer for each group of clock pins,
# keyed by clock net and chain length. Returns the number of chains.
proc insert_balance_chains {groups prefix} {
  set balance_index 0
  foreach key [dict keys $groups] {
    set cells [lindex $key 1]
    set pins [dict get $groups $key]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
        -buffer_name ${prefix}_${balance_index}_$index -net_name ${prefix}_${balance_index}_$index
    }
    set drive [expr {[llength $pins] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $drive -load_pins $pins \
      -buffer_name ${prefix}_drive_$balance_index -net_name ${prefix}_drive_$balance_index
    incr balance_index
  }
  return $balance_index
}
