# ============================================================================
# report_sram_clock.tcl -- SRAM clock lead and macro input hold
# ============================================================================

# Usage: openroad -no_init -exit scripts/report_sram_clock.tcl
# Environment: SRAM_CLOCK_CORNER (slow or fast), SRAM_CLOCK_ODB (database
# after the clock tree), SRAM_CLOCK_SPEF (optional, placement parasitics
# without it), SRAM_CLOCK_SDC (constraints/roc_chip_func.sdc), THREADS (1 or
# 2), PDK_ROOT, FLOW_HOME. Prints a table and SRAM-CLOCK PASS or
# SRAM-CLOCK FAIL, and exits 1 on any failure or on anything it cannot read.

set corner      [expr {[info exists ::env(SRAM_CLOCK_CORNER)] ? $::env(SRAM_CLOCK_CORNER) : ""}]
set odb_file    [expr {[info exists ::env(SRAM_CLOCK_ODB)] ? $::env(SRAM_CLOCK_ODB) : ""}]
set spef_file   [expr {[info exists ::env(SRAM_CLOCK_SPEF)] ? $::env(SRAM_CLOCK_SPEF) : ""}]
set sdc_file    [expr {[info exists ::env(SRAM_CLOCK_SDC)] ? $::env(SRAM_CLOCK_SDC) : "constraints/roc_chip_func.sdc"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set macro_count 13
set min_lead    0.9
set failures    {}

proc give_up {message} {
  global corner
  puts "SRAM-CLOCK $corner FAIL $message"
  exit 1
}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  lappend failures $message
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Tcl takes INF for a number, and OpenSTA gives it where nothing is timed
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc figure {value} {
  return [format %+.3f $value]
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# One corner a session, as at sign-off, so generated clocks keep the latency
# of the corner they are timed at.
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch -- $corner {
  slow {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list \
      $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
      $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    give_up "SRAM_CLOCK_CORNER must be slow or fast, not '$corner'"
  }
}

foreach file [concat $libraries [list $odb_file $sdc_file $platform/setRC.tcl]] {
  if {![file readable $file]} {
    give_up "cannot read '$file'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  give_up "cannot read '$spef_file'"
}
if {$threads ni {1 2}} {
  give_up "THREADS must be 1 or 2"
}
set_thread_count $threads

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "cannot read $library: $message"
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

if {[catch {read_db $odb_file} message]} {
  give_up "cannot read $odb_file: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}

if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file: $message"
  }
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "cannot read the parasitic annotation"
}

puts "SRAM clock lead and input hold, $corner corner"
puts "database    $odb_file"
puts "parasitics  $parasitics, $unannotated drivers not annotated"
puts "constraints $sdc_file"

# ----------------------------------------------------------------------------
# Macros and their pins
# ----------------------------------------------------------------------------

set macros [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]]
if {[llength $macros] != $macro_count} {
  give_up "found [llength $macros] SRAM macros, not $macro_count"
}

proc label {macro} {
  regsub {^u_core/} [get_full_name $macro] {} name
  regsub {[./]u_sram/u_macro$} $name {} name
  return $name
}

# Clock pins in use, data inputs and outputs
set clock_pins  [dict create]
set input_pins  [dict create]
set output_pins [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  dict set clock_pins $name {}
  dict set input_pins $name {}
  dict set output_pins $name {}
  foreach pin [get_pins -of_objects $macro] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port in {A_CLK A_BIST_CLK}} {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        dict lappend clock_pins $name $port
      }
    } elseif {$direction eq "input"} {
      dict lappend input_pins $name $pin
    } elseif {$direction eq "output"} {
      dict lappend output_pins $name $pin
    }
  }
  if {"A_CLK" ni [dict get $clock_pins $name]} {
    give_up "A_CLK of $name is not connected"
  }
}

# ----------------------------------------------------------------------------
# Clock branch of each macro
# ----------------------------------------------------------------------------

# From each macro clock pin up to the clock pad, every driver must be a
# buffer, inverter or delay cell, and the net at the pin must clock no
# flip-flop.
set block [ord::get_db_block]
set branch_depth [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    regsub -all {([][])} $name {\\\1} escaped
    set inst [$block findInst $escaped]
  }
  if {$inst eq "NULL"} {
    give_up "no database instance for $name"
  }
  foreach port [dict get $clock_pins $name] {
    set net [[$inst findITerm $port] getNet]
    set leaf_flops 0
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == $port"]
    foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
      if {[get_property $load direction] eq "input" && [get_property $load is_register_clock]
          && ![string match RM_IHPSG13_* [get_property [$load instance] ref_name]]} {
        incr leaf_flops
      }
    }
    if {$leaf_flops} {
      fail "[label $macro] $port shares its net [$net getName] with $leaf_flops flip-flops"
    }

    set depth 0
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        fail "[label $macro] $port has no driver on [$net getName]"
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match *IOPadIn* $master]} {
        set pad_net [[$cell findITerm pad] getNet]
        set root [$block findBTerm core_clk]
        if {$pad_net eq "NULL" || $root eq "NULL" || [$root getNet] ne $pad_net} {
          fail "[label $macro] $port comes from the pad [$cell getName], not from core_clk"
        }
        break
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
        fail "[label $macro] $port passes [$cell getName] ($master) on its way to the root"
        break
      }
      incr depth
      set net NULL
      foreach input [$cell getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      if {$net eq "NULL"} {
        fail "[label $macro] $port has an open input at [$cell getName]"
        break
      }
    }
    dict set branch_depth $name $port $depth
  }
}

# ----------------------------------------------------------------------------
# Hold slack on the macro inputs
# ----------------------------------------------------------------------------

# Slack with the SDC's derates and uncertainty, as sign-off times it. A pin
# without slack is sorted as tied, without a hold arc in Liberty, or untimed.
proc reason_untimed {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return tied
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[regexp {\mhold\M} [get_property $edge full_name]]} {
      return untimed
    }
  }
  return "no hold arc"
}

set hold [dict create]
set unchecked [dict create]
set timed_total 0
set unchecked_total 0
foreach macro $macros {
  set name [get_full_name $macro]
  set worst ""
  set worst_pin ""
  set groups [dict create]
  foreach pin [dict get $input_pins $name] {
    set port [get_property $pin lib_pin_name]
    set slack [get_property $pin slack_min]
    if {![finite $slack]} {
      regsub {\[.*$} $port {} base
      dict incr groups "$base [reason_untimed $pin]"
      incr unchecked_total
      continue
    }
    incr timed_total
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $port
    }
  }
  if {$worst eq ""} {
    give_up "no input of $name has a hold check"
  }
  dict set hold $name [list $worst $worst_pin]
  dict set unchecked $name $groups
  if {$worst < 0} {
    fail "[label $macro] misses hold by [format %.3f [expr {-$worst}]] ns at $worst_pin"
  }
}

# ----------------------------------------------------------------------------
# Registers around each macro
# ----------------------------------------------------------------------------

# One level of registers through combinational logic: the startpoints of the
# data inputs and the endpoints of the outputs, on core_clk or its divided
# clocks. Ports, other macros and ring_clk registers are counted apart.
set register_clocks {core_clk div2_clk div4_clk}

proc register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc sort_point {pin registers_name others_name} {
  global register_clocks
  upvar 1 $registers_name registers $others_name others
  if {[get_property $pin is_port]} {
    dict incr others port
    return
  }
  set instance [$pin instance]
  if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
    dict incr others macro
    return
  }
  set clock_pin [expr {[get_property $pin is_register_clock] ? $pin : [register_clock_pin $instance]}]
  if {$clock_pin eq ""} {
    dict incr others [get_property $instance ref_name]
    return
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  foreach clock $clocks {
    if {$clock in $register_clocks} {
      dict set registers [get_full_name $clock_pin] $clock_pin
      return
    }
  }
  dict incr others [expr {[llength $clocks] ? [lindex $clocks 0] : "unclocked"}]
}

set fanin_registers [dict create]
set fanout_registers [dict create]
set others [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  set registers_in [dict create]
  set registers_out [dict create]
  set outside [dict create]
  foreach pin [get_fanin -to [dict get $input_pins $name] -startpoints_only -flat] {
    if {[get_property $pin is_port] || [get_full_name [$pin instance]] ne $name} {
      sort_point $pin registers_in outside
    }
  }
  foreach pin [get_fanout -from [dict get $output_pins $name] -endpoints_only -flat] {
    sort_point $pin registers_out outside
  }
  if {![dict size $registers_in] || ![dict size $registers_out]} {
    give_up "[label $macro] has [dict size $registers_in] registers in its fan-in and\
             [dict size $registers_out] in its fan-out"
  }
  dict set fanin_registers $name $registers_in
  dict set fanout_registers $name $registers_out
  dict set others $name $outside
}

# ----------------------------------------------------------------------------
# Clock arrivals and lead
# ----------------------------------------------------------------------------

# Arrivals are taken without the OCV derates, since the lead required in the
# specification counts OCV as a term of its own. The macro clock is read off
# the worst hold path at each clock pin, so that a latency set on the pin in
# the SDC is seen as the checks see it. The lead counts from the later of
# A_CLK and A_BIST_CLK.
unset_timing_derate

set results [dict create]
set least_lead ""
foreach macro $macros {
  set name [get_full_name $macro]

  set macro_arrival [dict create]
  foreach port [dict get $clock_pins $name] {
    set sampled [lmap pin [dict get $input_pins $name] {
      set port_name [get_property $pin lib_pin_name]
      set bist [string match A_BIST_* $port_name]
      if {$bist != ($port eq "A_BIST_CLK")} continue
      set pin
    }]
    set arrival ""
    set path_ends {}
    if {[llength $sampled]} {
      set path_ends [find_timing_paths -path_delay min -to $sampled -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path_end $path_ends {
      set target [$path_end target_clk_path]
      if {$target ne "NULL" && [get_property [$target pin] lib_pin_name] eq $port} {
        set arrival [expr {[ns [[$path_end target_clk_edge] time]] + [ns [$path_end target_clk_delay]]}]
      }
    }
    if {$arrival eq ""} {
      set arrival [get_property [get_pins -of_objects $macro -filter "lib_pin_name == $port"] arrival_max_rise]
    }
    if {![finite $arrival]} {
      give_up "no clock arrival at $name/$port"
    }
    dict set macro_arrival $port $arrival
  }

  set registers [dict merge [dict get $fanin_registers $name] [dict get $fanout_registers $name]]
  set arrivals {}
  dict for {register pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      give_up "no clock arrival at $register"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latest [::tcl::mathfunc::max {*}[dict values $macro_arrival]]
  set lead [expr {$mean - $latest}]

  dict set results $name [dict create \
    macro_arrival $macro_arrival \
    registers_in  [dict size [dict get $fanin_registers $name]] \
    registers_out [dict size [dict get $fanout_registers $name]] \
    minimum       [::tcl::mathfunc::min {*}$arrivals] \
    mean          $mean \
    maximum       [::tcl::mathfunc::max {*}$arrivals] \
    lead          $lead]
  if {$least_lead eq "" || $lead < [lindex $least_lead 0]} {
    set least_lead [list $lead [label $macro]]
  }
  if {$corner eq "slow" && $lead < $min_lead} {
    fail "[label $macro] leads its registers by [format %.3f $lead] ns, below $min_lead ns"
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts ""
puts "Clock arrivals (ns, rising edge, no derate) and hold slack (ns, derated). In and Out count"
puts "the registers that drive the macro inputs and take its outputs."
puts ""
set format "%-22s %8s %8s %6s %6s %8s %8s %8s %8s %8s  %s"
puts [format $format Macro A_CLK BIST_CLK "In" "Out" "Reg min" "Reg mean" "Reg max" Lead Hold "Worst pin"]
puts [string repeat - 118]
foreach macro $macros {
  set name [get_full_name $macro]
  set result [dict get $results $name]
  set arrival [dict get $result macro_arrival]
  set bist_arrival -
  if {[dict exists $arrival A_BIST_CLK]} {
    set bist_arrival [format %.3f [dict get $arrival A_BIST_CLK]]
  }
  puts [format $format [label $macro] \
    [format %.3f [dict get $arrival A_CLK]] $bist_arrival \
    [dict get $result registers_in] [dict get $result registers_out] \
    [format %.3f [dict get $result minimum]] [format %.3f [dict get $result mean]] \
    [format %.3f [dict get $result maximum]] [format %.3f [dict get $result lead]] \
    [figure [lindex [dict get $hold $name] 0]] [lindex [dict get $hold $name] 1]]
}

puts ""
puts "Inputs without a hold check, and startpoints or endpoints other than core_clk registers"
puts ""
foreach macro $macros {
  set name [get_full_name $macro]
  set groups [lsort [lmap {key count} [dict get $unchecked $name] {format "%s %d" $key $count}]]
  set outside [lmap {key count} [dict get $others $name] {format "%s %d" $key $count}]
  puts [format "%-22s %s" [label $macro] "[join $groups {, }][expr {[llength $outside] ? " | [join $outside {, }]" : ""}]"]
}

puts ""
puts [format "%-22s %s" "Clock branch" "buffers from the core_clk pad to each macro clock pin"]
foreach macro $macros {
  set name [get_full_name $macro]
  puts [format "%-22s %s" [label $macro] [join [lmap {port depth} [dict get $branch_depth $name] {format "%s %d" $port $depth}] {, }]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set worst_hold ""
foreach macro $macros {
  lassign [dict get $hold [get_full_name $macro]] slack pin
  if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
    set worst_hold [list $slack "[label $macro]/$pin"]
  }
}
set leads [lmap name [dict keys $results] {dict get $results $name lead}]
set summary [format "lead %.3f to %.3f ns (least %s), hold %s ns (%s), %d pins timed, %d without a check" \
  [::tcl::mathfunc::min {*}$leads] [::tcl::mathfunc::max {*}$leads] [lindex $least_lead 1] \
  [figure [lindex $worst_hold 0]] [lindex $worst_hold 1] $timed_total $unchecked_total]
puts ""
if {[llength $failures]} {
  puts "SRAM-CLOCK $corner FAIL $summary"
  exit 1
}
puts "SRAM-CLOCK $corner PASS $summary"
