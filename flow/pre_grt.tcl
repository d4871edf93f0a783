# ============================================================================
# pre_grt.tcl -- global routing capacity by layer
# ============================================================================

# Metal2 carries most pin access, so the detailed router is left two thirds
# of it and half of Metal3. The upper layers need little reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
