# ============================================================================
# place_repair.tcl -- setup repair after placement
# ============================================================================

# The placer leaves long nets on weak fanout buffers, and paths that cross
# the core miss by up to about 1 ns at placement parasitics. Setup repair
# here sizes and rebuffers them before detailed placement. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ROC_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
report_worst_slack -max

# Buffers from repair_design and repair_timing come without supply
# connections, which the grid rules then give them.
global_connect
