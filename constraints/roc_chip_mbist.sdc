# ============================================================================
# roc_chip_mbist.sdc -- memory BIST mode constraints of roc_chip
# ============================================================================

source [file join [file dirname [info script]] roc_chip_func.sdc]

# ----------------------------------------------------------------------------
# BIST port
# ----------------------------------------------------------------------------

# Hold A_BIST_EN high on every macro, as while the March test runs. The
# macros' Liberty has no arc on A_BIST_EN and times the A_BIST_* pins against
# A_BIST_CLK whatever its value, so this mode adds no path to the functional
# one and only states the case.
set_case_analysis 1 [leaf_pins u_core A_BIST_EN]
