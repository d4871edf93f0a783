# ============================================================================
# pdn.tcl -- core ring, top-metal mesh and SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# VDD is the outer ring line and VSS the inner one. The lines are wider
# than 5 um, so they are kept 5 um apart (TM2.bR on TopMetal2).
# POST_PDN_TCL feeds the ring from the core supply pads.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {12.0 12.0} -spacings {5.0 5.0} -core_offsets {4.5 4.5}

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring

# VDD and VSS straps alternate every 37.8 um (ten rows) on both top metals.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 \
  -spacing 33.8 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 75.6 \
  -spacing 29.8 -offset 18.9 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole macro, and
# some VDD! lines only span the 38.8 um next to the pin edge. Metal5 straps
# every 15 um cross all of them in either orientation (R0 or MX) and meet
# the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 30.0 \
  -spacing 12.0 -offset 5.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
