# ============================================================================
# report_eco_paths.tcl -- slack through ECO cells and leaf clock change
# ============================================================================

# Usage: openroad -no_init -exit scripts/report_eco_paths.tcl
# Environment: ECO_CORNER (slow or fast), ECO_ODB, ECO_SPEF, ECO_SDC,
# ECO_SPARES (spares_used.txt), ECO_LEAVES (clock leaf nets), PDK_ROOT,
# FLOW_HOME. One corner a session, as at sign-off.

foreach name {ECO_CORNER ECO_ODB ECO_SPEF ECO_SDC ECO_LEAVES PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "ECO-PATHS FAIL $name is not set"
    exit 1
  }
}
set corner   $::env(ECO_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

switch -- $corner {
  slow {
    set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                     $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                     $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    puts "ECO-PATHS FAIL ECO_CORNER must be slow or fast"
    exit 1
  }
}

# Design, constraints and parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %+.3f $value]
}

# Worst setup and hold slack through the output of each spare in use
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  set stream [open $::env(ECO_SPARES)]
  set spares [lsort [lmap line [split [read $stream] \n] {lindex $line 0}]]
  close $stream
  puts [format "%-22s %-18s %9s %9s" spare master setup_ns hold_ns]
  foreach name $spares {
    if {$name eq ""} {
      continue
    }
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set output ""
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        set output $pin
      }
    }
    set setup "-"
    set hold "-"
    if {$output ne ""} {
      set setup [ns [get_property $output slack_max]]
      set hold  [ns [get_property $output slack_min]]
    }
    puts [format "%-22s %-18s %9s %9s" $name $master $setup $hold]
  }
}

# Slew and arrival at every sink of the named clock leaf nets
# A tree net's name holds an escaped hierarchy divider
foreach leaf $::env(ECO_LEAVES) {
  set net [get_nets -quiet $leaf]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {/ \\/} $leaf]]
  }
  if {$net eq ""} {
    puts "ECO-PATHS FAIL no net $leaf"
    exit 1
  }
  puts "leaf $leaf"
  set lines {}
  foreach object [get_pins -of_objects $net -filter "direction == input"] {
    lappend lines [format "  %-52s slew %s arrival %s" [get_full_name $object] \
                     [ns [get_property $object slew_max]] [ns [get_property $object arrival_max_rise]]]
  }
  puts [join [lsort $lines] \n]
}
puts "ECO-PATHS DONE $corner"
