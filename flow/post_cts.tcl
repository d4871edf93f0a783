# ============================================================================
# post_cts.tcl -- constraints and timing repair on the built tree
# ============================================================================

# The pre-tree latency on the SRAM clock pins would otherwise stay on them
# under the propagated clocks, so it is removed before the SDC is read again.
unset_clock_latency [get_pins -hierarchical */A_CLK]

# Constraints with propagated clocks
set ::clock_tree_built 1
source $::env(ROC_SDC)

# The unit enable registers in roc_clocks sit on the ungated root branch,
# about 2.5 ns ahead of the gated registers whose state they sample. Each
# clock pin gets a delay cell (about 0.65 ns at the slow corner) and a
# buffer for its slew. Their own paths, into the level 1 gates, keep over
# 6 ns of setup slack.
set skew_index 0
foreach clock_pin [get_pins {u_core/u_clocks/*_enable_q*/CLK}] {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
    -buffer_name enable_skew_$skew_index -net_name enable_skew_$skew_index
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin \
    -buffer_name enable_skew_drive_$skew_index -net_name enable_skew_drive_$skew_index
  incr skew_index
}
estimate_parasitics -placement

# Setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
report_worst_slack -max
report_worst_slack -min

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Buffers from the repair have no supply connections until the grid rules
# are applied again.
global_connect
