# ============================================================================
# eco_metal.tcl -- metal-only ECO on a release's final database
# ============================================================================

# Environment: ROC_HOME, NUM_CORES, ECO_METAL_IN (the release's
# 6_final.odb), ECO_METAL_EDITS (the edit list), ECO_METAL_OUT (the
# variant's 6_1_fill.odb), ECO_METAL_REPORTS (folder for the router's
# reports).

set started [clock seconds]
set mark    $started

proc record {key value} {
  puts [format "ECO-METAL %-28s %s" $key $value]
}

proc lap {name} {
  global mark
  set now [clock seconds]
  record runtime_${name}_s [expr {$now - $mark}]
  set mark $now
}

read_db $::env(ECO_METAL_IN)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
record start   $::env(ECO_METAL_IN)
record edits   $::env(ECO_METAL_EDITS)
record threads $::env(NUM_CORES)
lap load

# ----------------------------------------------------------------------------
# Connections before the edits
# ----------------------------------------------------------------------------

# Pins of each net with the master, place and orientation of their cells.
# A net whose pins differ after the edit list is rerouted, even where the
# list changed it by a plain odb command.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Edit-list commands
# ----------------------------------------------------------------------------

#   eco_net NAME               makes a new signal net
#   eco_cut INST PIN           takes an input off the net of its tie cell
#   eco_disconnect INST PIN [NET]
#                              takes a pin off its signal net (a load to
#                              move), which must be NET when it is given
#   eco_connect INST PIN NET   connects a free pin to a signal net
#   eco_chain SPARE AFTER      records a spare flop joined to a scan chain
#                              behind the flop AFTER
#
# Spares are named spare_gNNN_ROLE and have their inputs on the nets
# spare_gNNN_low_K of their group's sg13g2_tielo cells. A pin that eco_cut frees must be connected
# again before the list ends, so that no input is left floating.

set tie_masters {sg13g2_tielo sg13g2_tiehi}
set eco_nets    [dict create]
set eco_cuts    {}
set eco_spares  [dict create]
set eco_chains  {}

# A spare whose pin a command touches is in use, and so is the tie cell
# of a spare net that a pin is connected to.
proc eco_note_spare {iterm} {
  global eco_spares
  set name [[$iterm getInst] getName]
  if {[string match spare_g* $name]} {
    dict set eco_spares $name [[[$iterm getInst] getMaster] getName]
  }
}

proc eco_iterm {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 981 "ECO: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    utl::error FLW 982 "ECO: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin_name."
  }
  return $iterm
}

# Names written by the tree builder escape the hierarchy divider, and
# netlist names escape brackets, so each spelling is tried.
proc eco_signal_net {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name] [string map {/ \\/} $name] \
                      [string map {/ \\/ [ \\[ ] \\]} $name]] {
    set net [$block findNet $spelling]
    if {$net ne "NULL"} {
      break
    }
  }
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 983 "ECO: no signal net $name."
  }
  return $net
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_net {name} {
  global eco_nets
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 984 "ECO: net $name exists already."
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set eco_nets $name 1
  record net $name
}

proc eco_cut {inst_name pin_name} {
  global eco_nets eco_cuts tie_masters
  set iterm [eco_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  set drivers {}
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [[[$pin getInst] getMaster] getName]
      }
    }
  }
  if {![$iterm isInputSignal] || [llength $drivers] != 1 || [lindex $drivers 0] ni $tie_masters} {
    utl::error FLW 985 "ECO: [eco_pin_name $iterm] is not an input on a tie cell's net."
  }
  dict set eco_nets [$net getName] 1

  # Spare cells and their tie nets are dont_touch in the release, and a
  # spare that takes part in a change is a spare no longer.
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  eco_note_spare $iterm
  lappend eco_cuts $iterm
  record cut "[eco_pin_name $iterm] from [$net getName] ([lindex $drivers 0])"
}

proc eco_disconnect {inst_name pin_name {expected ""}} {
  global eco_nets
  set iterm [eco_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 986 "ECO: [eco_pin_name $iterm] is on no signal net."
  }
  if {$expected ne "" && $net ne [eco_signal_net $expected]} {
    utl::error FLW 991 "ECO: [eco_pin_name $iterm] is on [$net getName], not $expected."
  }
  dict set eco_nets [$net getName] 1
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  eco_note_spare $iterm
  record disconnect "[eco_pin_name $iterm] from [$net getName]"
}

proc eco_connect {inst_name pin_name net_name} {
  global eco_nets
  set iterm [eco_iterm $inst_name $pin_name]
  set net [eco_signal_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 987 "ECO: [eco_pin_name $iterm] is on [[$iterm getNet] getName];\
      take it off first with eco_cut or eco_disconnect."
  }
  if {[$iterm isOutputSignal]} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        utl::error FLW 988 "ECO: $net_name is driven by [eco_pin_name $pin] already."
      }
    }
  }
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  dict set eco_nets [$net getName] 1
  eco_note_spare $iterm
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      eco_note_spare $pin
    }
  }
  record connect "[eco_pin_name $iterm] to $net_name"
}

proc eco_chain {spare_name after_name} {
  global eco_chains
  set scan_in [eco_iterm $spare_name SCD]
  set before  [eco_iterm $after_name Q]
  if {[$scan_in getNet] eq "NULL" || [$scan_in getNet] ne [$before getNet]} {
    utl::error FLW 990 "ECO: $spare_name/SCD is not on the output net of $after_name."
  }
  lappend eco_chains [list [[$scan_in getInst] getName] [[$before getInst] getName]]
  record chain "$spare_name after $after_name"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The changed nets may be kept below Metal5 (ECO_METAL_TOP_LAYER) in the
# global route, so that fewer masks change. Unchanged nets keep their wires.
set top_layer [expr {[info exists ::env(ECO_METAL_TOP_LAYER)] ? $::env(ECO_METAL_TOP_LAYER) : "Metal5"}]
record top_layer $top_layer
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
source $::env(ROC_HOME)/flow/pre_grt.tcl
global_route -start_incremental

source $::env(ECO_METAL_EDITS)

foreach iterm $eco_cuts {
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 989 "ECO: [eco_pin_name $iterm] was cut from its tie and left floating."
  }
}

# Used spares and scan chain joins, for the spare and scan flush checks
set stream [open $::env(ECO_METAL_REPORTS)/spares_used.txt w]
foreach name [lsort [dict keys $eco_spares]] {
  puts $stream "$name [dict get $eco_spares $name]"
}
close $stream
record spares_used [dict size $eco_spares]
set stream [open $::env(ECO_METAL_REPORTS)/scan_joins.txt w]
foreach item $eco_chains {
  puts $stream [join $item " after "]
}
close $stream

# Nets that the list named, and any other net whose pins changed
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set eco_nets $name 1
  }
}

set rerouted 0
foreach name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }

  # A net that the edits left without a pin, such as a tie net whose
  # driver was moved to a new net, is removed.
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    record removed_net $name
    continue
  }

  set drivers 0
  set loads   0
  foreach pin [$net getITerms] {
    incr drivers [$pin isOutputSignal]
    incr loads   [$pin isInputSignal]
  }
  record changed_net "$name, $drivers driver, $loads loads"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
record nets_rerouted $rerouted

global_route -end_incremental

# The detailed router checks every net's guides against the layer range,
# and unchanged nets have guides up to Metal5 (DRT-0155), so the range is
# set back. The changed nets keep their guides below the top layer.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
lap incremental_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Every cell and filler stays where it is: no placement step runs, and no
# antenna diode is added, since a diode is a base-layer change. An empty
# list skips the router, which takes minutes even for no change.
set drc_count 0
if {$rerouted == 0} {
  record route_skipped 1
} else {
  set drc_report $::env(ECO_METAL_REPORTS)/6_0_eco_metal_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {![file exists $drc_report]} {
    utl::error FLW 979 "ECO: the detailed router wrote no report $drc_report."
  }
  set stream [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  record drc_violations $drc_count
  lap detailed_route
}

set antenna_count [check_antennas -report_file $::env(ECO_METAL_REPORTS)/6_0_eco_metal_antenna.rpt]
record antenna_violations $antenna_count
lap antenna_check

# The start and the edit list are recorded in the database. After an empty
# list the result is otherwise a byte copy of its start, which the frozen
# check of signoff refuses as being its own start.
odb::dbStringProperty_create $block eco_start $::env(ECO_METAL_IN)
odb::dbStringProperty_create $block eco_edits $::env(ECO_METAL_EDITS)
write_db $::env(ECO_METAL_OUT)
lap write
record runtime_total_s [expr {[clock seconds] - $started}]

# The database is written first, so that a failed route can be inspected.
if {$drc_count > 0 || $antenna_count > 0} {
  utl::error FLW 980 "ECO: $drc_count routing and $antenna_count antenna violations remain."
}
