# ============================================================================
# handoff.tcl -- abstract and timing views of the final chip
# ============================================================================

# Environment: HANDOFF_CORNER (slow, typ or fast), FINAL_ODB, FINAL_SPEF,
# HANDOFF_DIR, PLATFORM_DIR, SRAM_LIB_DIR, ROC_FUNC_SDC. One corner is read
# in each session, since with several corners loaded a timing view takes
# the slow corner's clock-to-output at the fast one too.

set corner   $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_LIB_DIR)

set suffix [dict get {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $suffix cell_suffix pad_suffix sram_suffix

read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $platform/lib/sg13g2_io_$pad_suffix.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_suffix.lib
}

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(ROC_FUNC_SDC)
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name roc_chip_$cell_suffix $::env(HANDOFF_DIR)/roc_chip_$cell_suffix.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/roc_chip.lef
}
