# ---------------------------------------------------------------------------
# route_layers.tcl : routing layers and their capacity
# ---------------------------------------------------------------------------

set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(min_layer)-$flow(max_layer)

# Less capacity low down, where the rails and pins crowd the tracks
foreach {layer share} $flow(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $share
}
