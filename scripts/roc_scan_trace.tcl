# ============================================================================
# roc_scan_trace.tcl -- scan chains traced through a gate netlist
# ============================================================================

# Usage: tclsh scripts/roc_scan_trace.tcl NETLIST OUT_DIR [CHAIN_LIST]
# Writes OUT_DIR/traced_chains.txt and OUT_DIR/flush.args. Exits 1 when a
# chain is broken or disagrees with CHAIN_LIST, 2 when the netlist cannot
# be read.

lassign $argv netlist_file out_dir chain_list_file
set chain_count 8
set failures    0

proc report {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc give_up {what} {
  puts "FAIL  $what"
  exit 2
}

if {$netlist_file eq "" || $out_dir eq ""} {
  give_up "usage: roc_scan_trace.tcl NETLIST OUT_DIR \[CHAIN_LIST\]"
}
if {[catch {open $netlist_file} handle]} {
  give_up "cannot read netlist $netlist_file"
}
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Escaped names lose their backslash, so that u_core/a[3] in the netlist
# and u_core/a\[3\] in a database report compare equal.
proc plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

set output_pins {X Y Q Q_N GCLK L_HI L_LO Z p2c}
set modules     0
set instances   0
set unparsed    {}

foreach statement [split [regsub -all {//[^\n]*} $text ""] ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [split $statement " \t\n("] 0]
  if {$keyword eq "module"} {
    incr modules
    continue
  }
  if {$keyword in {input output inout wire endmodule supply0 supply1}} {
    continue
  }
  if {$keyword eq "assign"} {
    if {![regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$} $statement -> left right]} {
      lappend unparsed $statement
      continue
    }
    set alias([plain $left]) [plain $right]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell inst body]} {
    lappend unparsed [string range $statement 0 120]
    continue
  }
  set inst [plain $inst]
  set cell_of($inst) $cell
  incr instances
  foreach {match pin net} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    set net [plain $net]
    set net_of($inst,$pin) $net
    if {$pin in $output_pins || ($pin eq "pad" && [string match sg13g2_IOPadOut* $cell])} {
      set driver($net) [list $inst $pin]
    } else {
      lappend loads($net) [list $inst $pin]
    }
  }
}

# An assign joins its two names into one net
foreach left [array names alias] {
  set right $alias($left)
  if {[info exists loads($left)]} {
    lappend loads($right) {*}$loads($left)
  }
  foreach key [array names net_of] {
    if {$net_of($key) eq $left} {
      set net_of($key) $right
    }
  }
}

if {$modules != 1} {
  give_up "netlist $netlist_file holds $modules modules, a flat netlist has one"
}
if {[llength $unparsed]} {
  give_up "[llength $unparsed] netlist statements not understood, first: [lindex $unparsed 0]"
}
puts "note  netlist $netlist_file: $instances instances"

# ----------------------------------------------------------------------------
# Net walks through buffers and inverters
# ----------------------------------------------------------------------------

proc pin_net {inst pin} {
  global net_of
  if {[info exists net_of($inst,$pin)]} {
    return $net_of($inst,$pin)
  }
  return ""
}

proc kind {inst} {
  global cell_of
  switch -glob -- $cell_of($inst) {
    sg13g2_buf_*      { return buffer }
    sg13g2_dlygate*   { return buffer }
    sg13g2_inv_*      { return inverter }
    sg13g2_sdf*       { return scan_flop }
    sg13g2_mux2_*     { return mux }
    sg13g2_IOPadIn    { return input_pad }
    sg13g2_IOPadOut*  { return output_pad }
  }
  return other
}

# Pins reached from a net through buffers and inverters, each with the
# number of inversions on the way
proc reached_pins {net {inversions 0} {depth 0}} {
  global loads
  set found {}
  if {![info exists loads($net)] || $depth > 64} {
    return $found
  }
  foreach load $loads($net) {
    lassign $load inst pin
    switch -- [kind $inst] {
      buffer {
        lappend found {*}[reached_pins [pin_net $inst X] $inversions [expr {$depth + 1}]]
      }
      inverter {
        lappend found {*}[reached_pins [pin_net $inst Y] [expr {$inversions + 1}] [expr {$depth + 1}]]
      }
      default {
        lappend found [list $inst $pin $inversions]
      }
    }
  }
  return $found
}

# Source of a net behind buffers: the port name for an input pad, the
# instance name otherwise
proc source_of {net} {
  global driver
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists driver($net)]} {
      return "undriven net $net"
    }
    lassign $driver($net) inst pin
    switch -- [kind $inst] {
      buffer    { set net [pin_net $inst A] }
      input_pad { return "port [pin_net $inst pad]" }
      default   { return "instance $inst" }
    }
  }
  return "buffer loop at $net"
}

proc input_pad_of {port} {
  global loads
  if {![info exists loads($port)]} {
    return ""
  }
  foreach load $loads($port) {
    lassign $load inst pin
    if {[kind $inst] eq "input_pad" && $pin eq "pad"} {
      return $inst
    }
  }
  return ""
}

proc output_pad_of {port} {
  global driver
  if {![info exists driver($port)]} {
    return ""
  }
  lassign $driver($port) inst pin
  if {[kind $inst] eq "output_pad"} {
    return $inst
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chains, head pad to test mode mux
# ----------------------------------------------------------------------------

# Spare flops on their tie cell belong to no chain, so they are counted
# apart. A spare flop that a metal fix has put on a clock is a register
# like any other and must be on a chain.
set scan_flops  {}
set spare_flops 0
set used_spares 0
foreach inst [array names cell_of] {
  if {[kind $inst] ne "scan_flop"} {
    continue
  }
  if {[string match {spare_g*} [string trimleft $inst \\]]} {
    set clock_net [pin_net $inst CLK]
    set clock_driver [expr {[info exists driver($clock_net)] ? [lindex $driver($clock_net) 0] : ""}]
    if {$clock_driver eq "" || [string match sg13g2_tie* $cell_of($clock_driver)]} {
      incr spare_flops
      continue
    }
    incr used_spares
  }
  lappend scan_flops $inst
}
puts "note  spare flops, counted apart from the chains: $spare_flops"
puts "note  spare flops in use, counted as registers: $used_spares"

array set chain_of {}
set traced {}
set lengths {}
set broken {}
set inverted {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_port "pix_din\[$chain\]"
  set tail_port "lnk_dout\[$chain\]"
  set head_pad  [input_pad_of $head_port]
  set flops     {}
  set problem   ""
  set inversions 0
  set tail      ""

  if {$head_pad eq ""} {
    set problem "no input pad on $head_port"
  } else {
    set net [pin_net $head_pad p2c]
    while {1} {
      set reached [reached_pins $net]
      set scan_inputs {}
      set mux_inputs {}
      foreach item $reached {
        lassign $item inst pin count
        if {$pin eq "SCD" && [kind $inst] eq "scan_flop"} {
          lappend scan_inputs [list $inst $count]
        } elseif {$pin eq "A1" && [kind $inst] eq "mux"} {
          lappend mux_inputs [list $inst $count]
        }
      }
      if {[llength $scan_inputs] > 1} {
        set problem "net $net drives [llength $scan_inputs] scan inputs"
        break
      }
      if {[llength $scan_inputs] == 0} {
        # The last flop can also feed functional muxes, so a mux that
        # selects on test_mode is taken first.
        set test_muxes {}
        foreach item $mux_inputs {
          if {[source_of [pin_net [lindex $item 0] S]] eq "port test_mode"} {
            lappend test_muxes $item
          }
        }
        if {[llength $test_muxes] == 1} {
          set mux_inputs $test_muxes
        }
        if {[llength $mux_inputs] != 1} {
          set last [expr {[llength $flops] ? [lindex $flops end] : $head_pad}]
          set problem "chain stops after [llength $flops] flops at $last, which reaches no scan input and no test mode mux"
          break
        }
        lassign [lindex $mux_inputs 0] tail count
        set inversions [expr {$inversions + $count}]
        break
      }
      lassign [lindex $scan_inputs 0] flop count
      if {[info exists chain_of($flop)]} {
        set problem "flop $flop is reached twice (chains $chain_of($flop) and $chain)"
        break
      }
      set chain_of($flop) $chain
      lappend flops $flop
      set inversions [expr {$inversions + $count}]
      set net [pin_net $flop Q]
    }
  }

  # Mux select on test_mode, output through buffers to the link pad
  if {$problem eq "" && $tail ne ""} {
    set select [source_of [pin_net $tail S]]
    set pad_ok 0
    foreach item [reached_pins [pin_net $tail X]] {
      lassign $item inst pin count
      if {[kind $inst] eq "output_pad" && [pin_net $inst pad] eq $tail_port && $count == 0} {
        set pad_ok 1
      }
    }
    if {$select ne "port test_mode"} {
      set problem "tail mux $tail selects on [lindex $select end], not test_mode"
    } elseif {!$pad_ok} {
      set problem "tail mux $tail does not drive the pad of $tail_port"
    }
  }

  # Scan enables
  set stray_enables 0
  set first_stray ""
  foreach flop $flops {
    set source [source_of [pin_net $flop SCE]]
    if {$source ne "port test_scan_en"} {
      incr stray_enables
      if {$first_stray eq ""} {
        set first_stray "$flop ($source)"
      }
    }
  }

  set length [llength $flops]
  lappend traced [list $chain $length $head_pad $tail $flops]
  lappend lengths $length
  lappend broken [expr {$problem ne ""}]
  lappend inverted [expr {$inversions % 2}]
  if {$problem eq ""} {
    report 1 "chain $chain traced: $length flops from $head_port through $tail to $tail_port"
  } else {
    report 0 "chain $chain traced: $length flops from $head_port, $problem"
  }
  if {$stray_enables} {
    report 0 "chain $chain: $stray_enables scan enables not on test_scan_en, first $first_stray"
  }
  if {$inversions % 2} {
    puts "note  chain $chain inverts its data ($inversions inverters)"
  }
}

set on_chain [array size chain_of]
report [expr {[llength $scan_flops] > 0 && $on_chain == [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, $on_chain of them on a chain"

# ----------------------------------------------------------------------------
# Cross-check with the chain list of the stitch
# ----------------------------------------------------------------------------

if {$chain_list_file eq ""} {
  puts "note  no chain list given, cross-check not run"
} elseif {[catch {open $chain_list_file} handle]} {
  report 0 "chain list $chain_list_file cannot be read"
} else {
  set listed [dict create]
  set current -1
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)} $line -> current stated]} {
      dict set listed $current stated $stated
      dict set listed $current flops {}
      continue
    }
    if {$current >= 0} {
      dict with listed $current {
        lappend flops [plain $line]
      }
    }
  }
  close $handle

  foreach item $traced {
    lassign $item chain length head_pad tail flops
    if {![dict exists $listed $chain]} {
      report 0 "chain $chain missing from $chain_list_file"
      continue
    }
    set stated [dict get $listed $chain stated]
    set names  [dict get $listed $chain flops]
    set position -1
    for {set index 0} {$index < max([llength $names], $length)} {incr index} {
      if {[lindex $names $index] ne [lindex $flops $index]} {
        set position $index
        break
      }
    }
    set agree [expr {$stated == [llength $names] && $stated == $length && $position < 0}]
    set detail ""
    if {$position >= 0} {
      set detail ", first difference at position $position (list [lindex $names $position], netlist [lindex $flops $position])"
    }
    report $agree "chain $chain against the chain list: list $stated flops, netlist $length$detail"

    # A broken chain is simulated at its listed length, so that the flush
    # gives its own verdict on it.
    if {[lindex $broken $chain]} {
      lset lengths $chain $stated
      puts "note  chain $chain is simulated at its listed length of $stated"
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs for the flush simulation
# ----------------------------------------------------------------------------

file mkdir $out_dir
set handle [open [file join $out_dir traced_chains.txt] w]
foreach item $traced {
  lassign $item chain length head_pad tail flops
  puts $handle "chain $chain length $length head $head_pad/p2c tail $tail"
  foreach flop $flops {
    puts $handle $flop
  }
}
close $handle

set handle [open [file join $out_dir flush.args] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle "+length$chain=[lindex $lengths $chain]"
  puts $handle "+invert$chain=[lindex $inverted $chain]"
}
close $handle

exit [expr {$failures ? 1 : 0}]
