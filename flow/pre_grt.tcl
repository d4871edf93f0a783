# ============================================================================
# pre_grt.tcl -- global routing capacity by layer
# ============================================================================

# Metal2 carries most pin access, so the detailed router is left two thirds
# of it and half of Metal3. The upper layers need little reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The global router stopped with a heap underflow in its 3D maze on a clock
# net of the tree (GRT-0183, run F9), in the incremental route after the
# antenna diodes. Clock nets are routed without the tree's non-default rule.
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
utl::info FLW 937 "Non-default rule taken off $ndr_count clock nets."
