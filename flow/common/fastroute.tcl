# ===========================================================================
# fastroute.tcl : global routing layers and capacity
# ===========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Share of each layer's tracks taken from the global router, by level
#                          Metal2 Metal3 Metal4 Metal5
set adjustments [dict create \
    bb_channel [list       0.15   0.15   0.30   0.50] \
    bb_top     [list       0.55   0.40   0.25   0.35]]

# The channel is congested, and detailed routing lays much of its Metal2 and
# Metal3 for pin access and short nets, so the global route must see those
# layers nearly whole to lay wire on them in the same proportion. The top is
# sparse, and its layer lengths already match with the older values.
foreach layer {Metal2 Metal3 Metal4 Metal5} value [dict get $adjustments $::env(DESIGN_NAME)] {
    set_global_routing_layer_adjustment $layer $value
}
