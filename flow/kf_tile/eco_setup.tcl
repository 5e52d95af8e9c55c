# The ECO route session's setup (flow/common/eco_route.tcl): the tile's libraries and LEFs, its
# thread count, routing layers and global-route adjustments.
set eco_setup "source flow/kf_tile/settings.tcl
source flow/kf_tile/settings_backend.tcl
source flow/common/libraries.tcl
set_thread_count $threads"
set eco_route_setup "set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$clock_max_layer"
dict for {layer adjustment} $route_adjustments {
  append eco_route_setup "\nset_global_routing_layer_adjustment $layer $adjustment"
}
