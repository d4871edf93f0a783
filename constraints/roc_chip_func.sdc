# ============================================================================
# roc_chip_func.sdc -- functional mode constraints of roc_chip
# ============================================================================

# Leaf pins below an instance path, in a flat or a hierarchical netlist
proc leaf_pins {path pin} {
    set pattern "[string map {/ ?} $path]?*/$pin"
    set found [lmap candidate [get_pins -hierarchical */$pin] {
        if {![string match $pattern [get_full_name $candidate]]} continue
        set candidate
    }]
    if {![llength $found]} {
        error "no leaf pin $pin below $path"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Hold test_mode low so that the ring node runs on ring_clk, the reset
# synchronizers are in the path and the scan output muxes pass the link.
set_case_analysis 0 [get_ports test_mode]

# Hold test_scan_en low so that every clock gate follows its enable.
set_case_analysis 0 [get_ports test_scan_en]

# ----------------------------------------------------------------------------
# Core clock and its divided clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 9.708 [get_ports core_clk]

# The /2 and /4 clocks are core_clk pulses passed by the gates in roc_clocks,
# so they are declared on the gate outputs with the pulse width of core_clk.
create_generated_clock -name div2_clk -source [get_ports core_clk] \
    -edges {1 2 5} [leaf_pins u_core/u_clocks/u_div2_gate GCLK]
create_generated_clock -name div4_clk -source [get_ports core_clk] \
    -edges {1 2 9} [concat [leaf_pins u_core/u_clocks/u_div4_gate GCLK] \
                       [leaf_pins u_core/u_clocks/u_gate_lanes_div4 GCLK]]

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# lnk_clk_q rises with div2_clk and falls one core cycle later. pix_sclk_q
# rises with div4_clk and falls two core cycles later. Both drive their pads
# directly, so each clock is declared on its output port.
create_generated_clock -name lnk_clk  -source [get_ports core_clk] \
    -edges {1 3 5} [get_ports lnk_clk]
create_generated_clock -name pix_sclk -source [get_ports core_clk] \
    -edges {1 5 9} [get_ports pix_sclk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Clock margins and derates
# ----------------------------------------------------------------------------

# The flow reads this file again once the tree is built, and the clocks
# created anew must then be propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, the SRAM clock pins take the planned lead of their
    # own branch over the register tree (0.9 ns at the slow corner), so
    # placement and repair see the read paths as the tree will build them.
    set_clock_latency -0.9 [get_pins -hierarchical */A_CLK]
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
# Pixel chip interface, against pix_sclk at its pin
# ----------------------------------------------------------------------------

# Every port is on a pad, so each budget counts from its clock at the pin
# and none is taken from the mean arrival at the registers.
set_input_delay  -clock pix_sclk -max 18.0 [get_ports {pix_din[*]}]
set_input_delay  -clock pix_sclk -min  0.0 [get_ports {pix_din[*]}]
set_output_delay -clock pix_sclk -max 17.0 [get_ports pix_swap]
set_output_delay -clock pix_sclk -min  0.0 [get_ports pix_swap]

# ----------------------------------------------------------------------------
# Timing system interface, against pix_sclk at its pin
# ----------------------------------------------------------------------------

set timing_inputs  [get_ports {tim_marker tim_init_req}]
set timing_outputs [get_ports {tim_init_ack tim_busy tim_error}]

set_input_delay  -clock pix_sclk -max 16.0 $timing_inputs
set_input_delay  -clock pix_sclk -min  0.0 $timing_inputs
set_output_delay -clock pix_sclk -max 16.0 $timing_outputs
set_output_delay -clock pix_sclk -min  0.0 $timing_outputs

# ----------------------------------------------------------------------------
# Link, against lnk_clk at its pin
# ----------------------------------------------------------------------------

set link_outputs [get_ports {lnk_dout[*] lnk_valid}]

set_output_delay -clock lnk_clk -max 8.7 $link_outputs
set_output_delay -clock lnk_clk -min 0.0 $link_outputs

# ----------------------------------------------------------------------------
# Register ring, against ring_clk
# ----------------------------------------------------------------------------

set_input_delay  -clock ring_clk -max 45.0 [get_ports ring_din]
set_input_delay  -clock ring_clk -min  0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min  0.0 [get_ports ring_dout]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

set core_clocks [get_clocks {core_clk div2_clk div4_clk}]

# Ring and core meet only at roc_sync inputs (req, ack, the core reset bit,
# core_in_reset) and at request and answer fields that stay stable while
# the four-phase handshake holds its req or ack high. The request fields are
# launched with req or earlier and read only after req has passed both
# stages of its core_clk synchronizer, so paths into the core are bounded
# to two core_clk periods. Answer fields are bounded to one core_clk
# period, far below the two ring_clk cycles of the ack synchronizer. Hold
# is cut because the clocks have no fixed phase.
set_max_delay 19.416 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks
set_max_delay 9.708 -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n reaches only the asynchronous inputs of the three reset synchronizers.
# The pad-to-synchronizer delay is bounded to one core_clk period, so every
# domain sees the assertion within a cycle, and hold is cut because the pin
# has no clock.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
