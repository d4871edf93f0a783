# ============================================================================
# four_state_netlist_bad.tcl -- netlist copy with tim_init_ack unreset
# ============================================================================

# Usage: tclsh tests/cases/four_state_netlist_bad.tcl NETLIST BAD_NETLIST
# The register behind the tim_init_ack pad gets its reset pin tied high.

lassign $argv netlist_file bad_file

set handle [open $netlist_file]
set text [read $handle]
close $handle

proc quoted {name} {
  return [regsub -all {\W} $name {\\&}]
}

# Bounds of the statement around a position
proc statement_at {position} {
  global text
  return [list [expr {[string last ";" $text $position] + 1}] [string first ";" $text $position]]
}

# Core side of the output pad, past the bond pad on the same port
set net ""
foreach pad_pin [regexp -all -indices -inline {\.pad\(\s*tim_init_ack\s*\)} $text] {
  lassign [statement_at [lindex $pad_pin 0]] first last
  regexp {\.c2p\(\s*([^()]*?)\s*\)} [string range $text $first $last] -> net
}
if {$net eq ""} {
  puts "no output pad on tim_init_ack in $netlist_file"
  exit 2
}

# Back from the pad through buffers and delay cells to the register
for {set depth 0} {$depth < 32} {incr depth} {
  if {![regexp -indices "\\.(X|Q)\\(\\s*[quoted $net]\\s*\\)" $text output_pin]} {
    puts "no driver of $net"
    exit 2
  }
  lassign [statement_at [lindex $output_pin 0]] first last
  set statement [string range $text $first $last]
  regexp {^\s*(\S+)\s+(\S+)} $statement -> cell inst
  if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} {
    break
  }
  regexp {\.A\(\s*([^()]*?)\s*\)} $statement -> net
}
if {![regexp -indices {\.RESET_B\(([^()]*)\)} $statement reset_pin]} {
  puts "$inst ($cell) has no reset pin"
  exit 2
}
puts "reset pin of $inst tied high"

set reset_first [expr {$first + [lindex $reset_pin 0]}]
set reset_last  [expr {$first + [lindex $reset_pin 1]}]
set text [string replace $text $reset_first $reset_last ".RESET_B(four_state_bad_high)"]
set declaration [string first "\n wire " $text]
set text [string replace $text $declaration $declaration \
  "\n wire four_state_bad_high;\n sg13g2_tiehi four_state_bad_tie (.L_HI(four_state_bad_high));\n"]

set handle [open $bad_file w]
puts -nonewline $handle $text
close $handle
