# ============================================================================
# roc_chip.toml -- sign-off configuration of the flat chip
# ============================================================================

include = "signoff/roc_chip.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/roc_chip/base/1_2_yosys.v"
odb   = "build/orfs/results/ihp-sg13g2/roc_chip/base/6_final.odb"
gds   = "build/orfs/results/ihp-sg13g2/roc_chip/base/6_final.gds"

# ----------------------------------------------------------------------------
# Corners (pad cells need their own Liberty)
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/roc_chip_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/roc_chip_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/roc_chip_mbist.sdc"]
