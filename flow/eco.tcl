# ============================================================================
# eco.tcl -- timing fixes on the routed database, one corner at a time
# ============================================================================

# Environment: ECO_IN and ECO_OUT, ECO_CORNER (slow, fast or both),
# ECO_STEP (setup or hold), ECO_SDC, ROC_HOME, PLATFORM_DIR, SRAM_LIB_DIR,
# NUM_CORES, ECO_DONT_USE, ECO_REPORT_DIR and FILL_CELLS. With one corner
# loaded, divided and forwarded clocks keep that corner's latency, as at
# sign-off.

set corner $::env(ECO_CORNER)
set step   $::env(ECO_STEP)
set tag    [file rootname [file tail $::env(ECO_OUT)]]

set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_LIB_DIR)

proc corner_libraries {corner} {
  set platform $::env(PLATFORM_DIR)
  set sram_lib $::env(SRAM_LIB_DIR)
  if {$corner eq "slow"} {
    return [list \
      $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
      $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  return [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
}

# Scan shift has core_clk alone, with no divided or forwarded clock, so
# both corners can be loaded together there.
if {$corner eq "both"} {
  define_corners slow fast
  foreach name {slow fast} {
    foreach library [corner_libraries $name] {
      read_liberty -corner $name $library
    }
  }
} else {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)

set_dont_use [concat sg13g2_IOPad* [split $::env(ECO_DONT_USE)]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction of the routed database serves the unchanged nets, and the
# resizer estimates the nets that it changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORT_DIR)/${tag}_in.spef
if {$corner eq "both"} {
  read_spef -corner slow $::env(ECO_REPORT_DIR)/${tag}_in.spef
  read_spef -corner fast $::env(ECO_REPORT_DIR)/${tag}_in.spef
} else {
  read_spef $::env(ECO_REPORT_DIR)/${tag}_in.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(ROC_HOME)/flow/pre_grt.tcl
global_route -start_incremental

# Each routed net's pins, cells and positions, to find every net that the
# edits change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set block  [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Setup at the slow corner, after slew and capacitance. Buffer chains that
# the two-corner repair strung on paths from the divided clocks are taken
# out by the resizer's own buffer removal where the slow corner alone
# shows them to be too slow.
if {$step eq "setup"} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin 0.05 -verbose
}
report_worst_slack -max
report_worst_slack -min
report_tns

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}

# The router cannot read back the off-grid access wires that it drew to
# SRAM and pad pins (DRT-1010, non-orthogonal wire), so every net on a
# macro or a pad is rerouted as well.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match PAD* [$master getType]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # Only nets that reach standard cells; the pad ring draws the others.
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "CORE"} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "Rerouting [dict size $touched] nets."

global_route -end_incremental
detailed_route \
  -output_drc $::env(ECO_REPORT_DIR)/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUT)
