# ============================================================================
# roc_chip_scan_shift.sdc -- scan shift mode constraints of roc_chip
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold test_mode high so that every register, the ring node too, is clocked
# from core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Hold test_scan_en high so that every clock gate passes core_clk while the
# chains shift.
set_case_analysis 1 [get_ports test_scan_en]

# Hold rst_n high because the tester keeps it released during shift, and with
# the synchronizers bypassed a low rst_n would clear the chains. Its paths
# into the reset synchronizers are timed in the functional mode; the path
# through the test-mode bypass to the asynchronous reset pins is timed in no
# mode.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The flow reads this file again once the tree is built, and the clocks
# created anew must then be propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, against core_clk
# ----------------------------------------------------------------------------

# ring_clk stops at the ring clock mux in this mode and carries no path.
set shift_inputs  [get_ports {pix_din[*] tim_marker tim_init_req ring_din}]
set shift_outputs [all_outputs]

# Every port is on a pad, so each budget counts from core_clk at its pin
# and none is taken from the mean arrival at the registers.
set_input_delay  -clock core_clk -max 16.0 $shift_inputs
set_input_delay  -clock core_clk -min  0.0 $shift_inputs
set_output_delay -clock core_clk -max 16.0 $shift_outputs
set_output_delay -clock core_clk -min  0.0 $shift_outputs
