# ============================================================================
# hold.tcl -- hold repair after the clock tree, one mode at a time
# ============================================================================

# Environment: HOLD_IN, HOLD_OUT, HOLD_SDC, HOLD_CORNERS (fast, or slow
# fast), ROC_HOME, ROC_FUNC_SDC, PLATFORM_DIR, SRAM_LIB_DIR, NUM_CORES,
# HOLD_SLACK_MARGIN, DONT_USE_CELLS.
# With both corners in one session, the divided clocks take the slow
# corner's latency up to their gates at the fast corner too, and the flow's
# own hold repair then filled paths that hold with 2.5 ns to spare at the
# fast corner alone with delay cells (run F6). Functional hold is therefore
# repaired here with the fast corner alone. Shift mode has core_clk alone,
# so both corners can be loaded together for it.

set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_LIB_DIR)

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

set corners $::env(HOLD_CORNERS)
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

read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $platform/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use [concat sg13g2_IOPad* $::env(DONT_USE_CELLS)]

estimate_parasitics -placement
report_worst_slack -min

# Hold repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
report_worst_slack -min
report_worst_slack -max

# Legalize the delay cells
detailed_placement
check_placement -verbose
global_connect

write_db $::env(HOLD_OUT)
