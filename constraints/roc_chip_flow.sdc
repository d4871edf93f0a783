# ============================================================================
# roc_chip_flow.sdc -- place and route constraints of roc_chip
# ============================================================================

source $::env(ROC_FUNC_SDC)

# The flow leaves test_scan_en free, so that hold repair also covers the
# shift paths from each flop to the next one in its chain. Sign-off holds it
# in each mode.
unset_case_analysis [get_ports test_scan_en]

# With both corners loaded, the latency of a forwarded clock at its port
# mixes the corners (slow data against a fast clock), so the flow cannot
# judge the outputs timed against lnk_clk and pix_sclk. Their pads get
# fixed delay chains after the tree, and sign-off times them one corner at
# a time.
set_false_path -to [get_ports {lnk_dout[*] lnk_valid pix_swap tim_init_ack tim_busy tim_error}]
