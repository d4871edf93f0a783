# ============================================================================
# eco.tcl -- timing repair on the routed database, one session a corner
# ============================================================================

set platform $::env(PLATFORM_DIR)
set step     $::env(ECO_STEP)
set work     $::env(ECO_WORK)
set source   [file rootname [file tail $::env(ECO_IN)]]
set started  [clock seconds]
set scales   {slow 1.12 fast 0.88}

# Extraction as at sign-off: the flow's rules, and wire capacitance 12%
# over nominal at the slow corner and 12% under it at the fast corner.
# The corners are scaled in the SPEF's capacitance unit, since adjust_rc
# after a second extraction scaled by 0.88/1.12 where 0.88 was asked.
proc write_spefs {prefix} {
  global scales
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  foreach {corner scale} $scales {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" ${prefix}_nominal.spef > ${prefix}_$corner.spef
  }
  file delete ${prefix}_nominal.spef
}

# ----------------------------------------------------------------------------
# Extraction of the flow's database
# ----------------------------------------------------------------------------

# The extractor reorders the wires of the database in memory, and the
# detailed router then stops on the result (DRT-1010, non-orthogonal wire
# at SRAM and pad pins). A database is therefore extracted in a session of
# its own, or after it has been written.
if {$step eq "extract"} {
  read_db $::env(ECO_IN)
  define_process_corner -ext_model_index 0 X
  write_spefs $work/$source
  puts "ECO runtime_extract_s [expr {[clock seconds] - $started}]"
  exit
}

set corners $::env(ECO_CORNERS)
set tag     [file rootname [file tail $::env(ECO_OUT)]]

proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set sram_lib $::env(SRAM_LIB_DIR)
  if {$corner eq "slow"} {
    return [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  return [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
}

proc read_spefs {prefix corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
  report_parasitic_annotation
}

# Summary lines for the make rule, and the time of each step
set summary {}
proc record {key value} {
  global summary
  lappend summary [format "%-24s %s" $key $value]
  puts [format "ECO %-24s %s" $key $value]
}
set mark $started
proc lap {name} {
  global mark
  set now [clock seconds]
  record runtime_${name}_s [expr {$now - $mark}]
  set mark $now
}

# Pad pins that face the board are left out, as at sign-off.
proc violator_count {check file} {
  report_check_types $check -violators > $file
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] \n] {
    if {[string match *(VIOLATED) $line] && ![string match */pad [lindex $line 0]]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc record_timing {when} {
  global work tag
  record setup_wns_${when}_ns [format %.3f [worst_slack -max]]
  record setup_tns_${when}_ns [format %.3f [total_negative_slack -max]]
  record setup_endpoints_$when [sta::endpoint_violation_count max]
  record hold_wns_${when}_ns  [format %.3f [worst_slack -min]]
  record hold_tns_${when}_ns  [format %.3f [total_negative_slack -min]]
  record hold_endpoints_$when [sta::endpoint_violation_count min]
  record slew_pins_$when [violator_count -max_slew $work/${tag}_slew_$when.rpt]
  record cap_pins_$when  [violator_count -max_capacitance $work/${tag}_cap_$when.rpt]
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $work/${tag}_setup_$when.rpt
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $work/${tag}_hold_$when.rpt
}

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# With both corners loaded, a divided clock takes the slow corner's latency
# up to its gate at the fast corner too. Functional modes are therefore
# repaired one corner at a time; scan shift has core_clk alone.
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [corner_libraries $corners] {
    read_liberty $library
  }
}

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set_dont_use [concat sg13g2_IOPad* $::env(ECO_DONT_USE)]

set block [ord::get_db_block]
record step    $step
record corners [join $corners ,]
record sdc     [file tail $::env(ECO_SDC)]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spefs $work/$source $corners
record_timing before
lap load

# With parasitics from SPEF alone the resizer has no estimate for a net
# that it changes or makes (EST-0027), so new wires count as empty and
# every rebuffering fails (RSZ-0075). Changed nets are estimated from
# placement instead, while untouched nets keep their extracted values.
source $platform/setRC.tcl
est::set_parasitics_src placement

# The platform's wire RC is a nominal correlation, so the estimates get
# the corner's extraction factor too.
set res_unit [expr {[sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
set cap_unit [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
foreach scene [sta::scenes] {
  set corner [expr {$scene in $corners ? $scene : $corners}]
  set handle [sta::find_scene $scene]
  set_wire_rc -signal -corner $scene \
    -resistance [expr {[est::wire_signal_resistance $handle] * $res_unit}] \
    -capacitance [expr {[est::wire_signal_capacitance $handle] * $cap_unit * [dict get $scales $corner]}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(ROC_HOME)/flow/pre_grt.tcl
global_route -start_incremental

# Pins and positions of each routed net, with the cells' masters where
# routing is concerned, to find the nets that the repair changes
proc net_signature {net with_masters} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    if {$with_masters} {
      lappend pin [[$inst getMaster] getName] [$inst getOrient]
    }
    lappend pins $pin
  }
  return [lsort $pins]
}

proc changed_nets {signatures with_masters} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name]
        || [dict get $signatures $name] ne [net_signature $net $with_masters]} {
      lappend changed $net
    }
  }
  return $changed
}

set connections [dict create]
set routes      [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_signature $net 0]
    dict set routes      [$net getName] [net_signature $net 1]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set cells_before [llength [$block getInsts]]

# A net that the repair tries and restores keeps its estimate in place of
# the extraction: frame_number[14] read 0.195 pF where 0.091 pF was
# extracted, so hold repair saw met a path that missed by 0.05 ns. After
# each round the extraction is read again and the nets that the repair
# reconnected are estimated anew. Hold gets a second round for what is
# left. A second setup round stopped in the global router (GRT-0703, no
# route segment at a pin), and had gained nothing until then.
proc refresh_parasitics {} {
  global work source corners connections
  read_spefs $work/$source $corners
  est::set_parasitics_src placement
  foreach net [changed_nets $connections 0] {
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net ni {NULL {}}} {
      est::estimate_parasitic_net $timing_net
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# A driver takes the next drive strength of its family, or where there is
# none, a buffer beside it for its whole net.
proc mend_drivers {names prefix} {
  set dont_use [concat sg13g2_IOPad* $::env(ECO_DONT_USE)]
  set index 0
  foreach name $names {
    set pin    [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set stronger {}
    if {[regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
      foreach candidate {2 4 8 16} {
        set lib_cell ${family}_$candidate
        set usable [expr {$candidate > $strength && [llength [get_lib_cells -quiet */$lib_cell]] > 0}]
        foreach pattern $dont_use {
          if {[string match $pattern $lib_cell]} {
            set usable 0
          }
        }
        if {$usable} {
          set stronger $lib_cell
          break
        }
      }
    }
    if {$stronger ne ""} {
      replace_cell $cell $stronger
      puts "ECO driver $name $master -> $stronger"
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_$index
      puts "ECO driver $name $master buffered, [llength $loads] loads"
      incr index
    }
  }
}

# Weak drivers on long nets
# repair_timing judges a rebuffering from placement estimates, which read
# these nets short, so on run F17's database it left a single-drive
# register and a nand4_1 with 1.3 and 1.6 ns of delay on the paths that
# still missed. A driver on such a path whose slew is over ECO_DRIVER_SLEW
# takes the next drive strength of its family, or where there is none, a
# buffer beside it for its whole net.
proc mend_slow_drivers {prefix} {
  set slow_drivers {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[get_property $pin slew_max] > $::env(ECO_DRIVER_SLEW)} {
        dict set slow_drivers [get_full_name $pin] 1
      }
    }
  }
  mend_drivers [dict keys $slow_drivers] $prefix
  record ${prefix}_drivers [dict size $slow_drivers]
  refresh_parasitics
}

set margin $::env(ECO_MARGIN)
if {$step eq "clock"} {
  # Port registers against the mean of their clock
  # The tree step balances them on placement estimates and against the
  # mean of all registers. On run F28 the timing-port registers still
  # arrived 1.34 ns before the mean of div4_clk at sign-off (limit
  # 1.165 ns). Here each clock's mean is taken over its own registers on
  # the extraction, and a port register more than ECO_PORT_SHARE of its
  # clock's limit below that mean gets a chain of delay cells, one chain
  # for the registers of one clock net and one length.
  source $::env(ROC_HOME)/flow/port_registers.tcl
  set arrival_sums [dict create]
  set arrival_counts [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {![string match sg13g2_* [get_property $cell ref_name]] || [string match spare_g* [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    foreach clock [get_property $clock_pin clocks] {
      set name [get_name $clock]
      if {![dict exists $arrival_sums $name]} {
        dict set arrival_sums $name 0.0
        dict set arrival_counts $name 0
      }
      dict set arrival_sums $name [expr {[dict get $arrival_sums $name] + $arrival}]
      dict incr arrival_counts $name
    }
  }

  set balance_groups [dict create]
  set late_registers 0
  foreach name [dict keys [port_registers]] {
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    foreach clock [get_property $clock_pin clocks] {
      set clock_name [get_name $clock]
      set mean [expr {[dict get $arrival_sums $clock_name] / [dict get $arrival_counts $clock_name]}]
      set limit [expr {max(0.03 * [get_property $clock period], 0.5)}]
      set tolerance [expr {$::env(ECO_PORT_SHARE) * $limit}]
      if {$arrival > $mean + $tolerance} {
        incr late_registers
        puts "ECO port register $name late: [format %.3f $arrival] ns, mean of $clock_name [format %.3f $mean] ns"
      }
      if {$arrival >= $mean - $tolerance} {
        continue
      }
      set cells [expr {max(1, round(($mean - $arrival) / $::env(ECO_DELAY_CELL_NS)))}]
      puts "ECO port register $name early: [format %.3f $arrival] ns, mean of $clock_name [format %.3f $mean] ns, $cells delay cells"
      set key [list [get_full_name [get_nets -of_objects $clock_pin]] $cells]
      if {![dict exists $balance_groups $key] || $clock_pin ni [dict get $balance_groups $key]} {
        dict lappend balance_groups $key $clock_pin
      }
    }
  }
  record port_chains [insert_balance_chains $balance_groups eco_port_balance]
  record port_registers_late $late_registers
  refresh_parasitics

  # Register clock pins over the slew limit
  # The tree step buffers such pins on placement estimates. On run F28 a
  # leaf buffer 200 um from its seven u_corr registers read under the
  # limit there, and 189 ps at the typical corner at sign-off (limit
  # 150 ps). Here the pins over ECO_CLOCK_PIN_SLEW at the slow corner on
  # the extraction get one buffer a net, at the centre of those pins.
  set slow_pins [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {![string match sg13g2_* [get_property $cell ref_name]] || [string match spare_g* [get_full_name $cell]]} {
      continue
    }
    if {[get_property $clock_pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW)} {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
      puts "ECO clock pin [get_full_name $clock_pin] slew [format %.3f [get_property $clock_pin slew_max]] ns"
    }
  }
  set slew_index 0
  foreach net_name [dict keys $slow_pins] {
    set pins [dict get $slow_pins $net_name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
      -buffer_name eco_clock_local_$slew_index -net_name eco_clock_local_$slew_index
    incr slew_index
  }
  record clock_pin_buffers $slew_index
  refresh_parasitics
} elseif {$step eq "hold"} {
  foreach round {1 2} {
    repair_timing -hold -hold_margin $margin -repair_tns 100 -verbose
    refresh_parasitics
  }
} elseif {$step eq "electrical"} {
  # Slew and capacitance on the extraction of the routed result. The
  # resizer judges a net that it may change by its placement estimate, and
  # on run R4 repair_design left a macro enable at 0.61 ns of slew (limit
  # 0.60) and a buffer at 0.34 pF (limit 0.30). The driver of each pin
  # that misses on the extraction is mended instead.
  set drivers [dict create]
  foreach kind {slew cap} {
    set stream [open $work/${tag}_${kind}_before.rpt]
    foreach line [split [read $stream] \n] {
      if {![string match *(VIOLATED) $line] || [string match */pad [lindex $line 0]]} {
        continue
      }
      # The report prints names unescaped. Brackets of the instance path
      # are escaped for the timer, while a bus pin keeps its index
      # (A_ADDR[0] of a macro, run F23).
      set name  [lindex $line 0]
      set slash [string last / $name]
      set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set pin [get_pins -quiet $inst_name/[string range $name [expr {$slash + 1}] end]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {[llength $pin] != 1} {
        utl::error FLW 943 "ECO: pin $name of the $kind report not found."
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      dict set drivers [get_full_name $pin] 1
    }
    close $stream
  }
  mend_drivers [dict keys $drivers] eco_electrical
  record electrical_drivers [dict size $drivers]
  refresh_parasitics

  # Setup paths that the hold steps' delay cells took below zero get their
  # weak drivers mended here. A setup repair after the hold steps stopped in
  # the global router (GRT-0703).
  mend_slow_drivers eco_late_drive
} else {
  # A pin under case analysis is a constant, which repair_design leaves
  # alone, so the test_mode pad drove its select nets with 1.9 ns of slew
  # (limit 1.2 ns). Electrical repair runs with the test ports free.
  unset_case_analysis [get_ports {test_mode test_scan_en}]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports {test_mode test_scan_en}]

  # A pass limit stops setup repair where rebuffering goes round in
  # circles: on run F12 the same buffers were inserted and taken out again
  # for hundreds of iterations at one slack.
  repair_timing -setup -setup_margin $margin -repair_tns 100 \
    -max_passes $::env(ECO_SETUP_PASSES) -verbose
  refresh_parasitics

  mend_slow_drivers eco_drive
}
record setup_wns_repair_ns [format %.3f [worst_slack -max]]
record hold_wns_repair_ns  [format %.3f [worst_slack -min]]
set cells_after [llength [$block getInsts]]
record cells_before $cells_before
record cells_added  [expr {$cells_after - $cells_before}]
lap repair

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Placed cells are locked around each legalization (those that kept their
# master, where masters are given), so that the routing of cells that the
# repair left alone stays valid.
proc lock_cells {{masters {}}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict size $masters] > 0 && !([dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName])} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_cells $masters]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect
lap place

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Net of a name as the router prints it, with or without the escapes
proc find_net_or_pin {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Nets are routed again from the global router's guides
proc reroute_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# The router can stop on a macro pin that has lost its access point
# (DRT-1231), on a net that the step did not change. That net's wire is
# destroyed as well and the route is run again.
# It can also end with shorts between new nets and wires of nets that the
# step left alone, which stay through every iteration and through a second
# route of both nets from their guides. Every signal wire but the clock
# tree's is then destroyed, and the whole design is routed again from its
# guides, once.
proc route_detailed {drc_report} {
  set access_retries 0
  set full_route 0
  while {1} {
    set output ""
    set command [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    if {[catch {tee -variable output $command} message]} {
      if {$access_retries >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
      }
      set iterm [find_net_or_pin ITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 on $pin_name, whose net is not found"
      }
      record access_reroute [[$iterm getNet] getName]
      reroute_nets [list [$iterm getNet]]
      incr access_retries
      continue
    }

    set stream [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    if {$violations == 0 || $full_route} {
      return
    }
    record violations_incremental $violations
    set wires 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
      }
    }
    record full_route_nets $wires
    set full_route 1
  }
}

set touched [changed_nets $routes 1]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
record nets_rerouted [llength $touched]

global_route -end_incremental

# A step that changed no net keeps the routing of the step before, and the
# detailed router, which takes about ten minutes even for no change, is
# not run.
set drc_count 0
if {[llength $touched] == 0} {
  record route_skipped 1
} else {
  set drc_report $work/${tag}_drc.rpt
  route_detailed $drc_report

  # Antenna repair as in the flow's own detailed route. Ahead of it, on a
  # database that is partly routed, repair_antennas read the detailed wires
  # (GRT-0121), and the route that followed stopped on pins that had lost
  # their access points (DRT-1231).
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 5} {
    set locked [lock_cells]
    repair_antennas
    unlock_cells $locked
    route_detailed $drc_report
    incr antenna_rounds
  }
  record antenna_rounds $antenna_rounds

  if {![file exists $drc_report]} {
    utl::error FLW 942 "The detailed router wrote no report $drc_report."
  }
  set stream [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  record drc_violations $drc_count
}
record antenna_violations [check_antennas -report_file $work/${tag}_antenna.rpt]
lap route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

# The next session reads these parasitics with the database just written.
define_process_corner -ext_model_index 0 X
write_spefs $work/$tag
read_spefs $work/$tag $corners
record_timing after
lap check
record runtime_total_s [expr {[clock seconds] - $started}]

set stream [open $::env(ECO_REPORT) w]
puts $stream [join $summary \n]
close $stream

if {$drc_count > 0} {
  utl::error FLW 943 "$drc_count routing violations remain after the ECO route."
}
