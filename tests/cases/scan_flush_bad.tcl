# ============================================================================
# scan_flush_bad.tcl -- netlist copy with one scan link broken
# ============================================================================

# Usage: tclsh tests/cases/scan_flush_bad.tcl NETLIST BAD_NETLIST [tie|swap]
# tie (the default) ties the scan input of the middle scan flop low. swap
# exchanges the scan inputs of the flops a third and two thirds of the way
# down the netlist.

lassign $argv netlist_file bad_file fault
if {$fault eq ""} {
  set fault tie
}

set handle [open $netlist_file]
set text [read $handle]
close $handle

set links [regexp -all -indices -inline {\.SCD\(([^()]*)\)} $text]
set count [expr {[llength $links] / 2}]
if {$count < 3} {
  puts "netlist $netlist_file has $count connected scan inputs"
  exit 2
}

# Instance that owns a pin connection: the statement around it
proc owner {position} {
  global text
  set start [expr {[string last ";" $text $position] + 1}]
  regexp {^\s*\S+\s+(\S+)} [string range $text $start $position] -> name
  return $name
}

proc scan_net {index} {
  global text links
  lassign [lindex $links [expr {2 * $index + 1}]] first last
  return [string range $text $first $last]
}

# Replacements go from the end of the text, so earlier indices stay valid
switch -- $fault {
  tie {
    set index [expr {$count / 2}]
    lassign [lindex $links [expr {2 * $index + 1}]] first last
    puts "tied low: scan input of [owner $first], was [string trim [scan_net $index]]"
    set text [string replace $text $first $last scan_flush_bad_low]
    set declaration [string first "\n wire " $text]
    set text [string replace $text $declaration $declaration \
      "\n wire scan_flush_bad_low;\n sg13g2_tielo scan_flush_bad_tie (.L_LO(scan_flush_bad_low));\n"]
  }
  swap {
    set early [expr {$count / 3}]
    set late  [expr {2 * $count / 3}]
    set early_net [scan_net $early]
    set late_net  [scan_net $late]
    lassign [lindex $links [expr {2 * $early + 1}]] early_first early_last
    lassign [lindex $links [expr {2 * $late + 1}]] late_first late_last
    puts "swapped: scan inputs of [owner $early_first] and [owner $late_first]"
    set text [string replace $text $late_first $late_last $early_net]
    set text [string replace $text $early_first $early_last $late_net]
  }
  default {
    puts "unknown fault $fault"
    exit 2
  }
}

set handle [open $bad_file w]
puts -nonewline $handle $text
close $handle
