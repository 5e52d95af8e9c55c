# The ECO route session's setup (flow/common/eco_route.tcl): the block's libraries and LEFs
# (the tile's views are named by the make rule's environment), its thread count, routing
# layers and the global-route adjustments of global_route.tcl.
set eco_setup "source flow/kf_block/corners.tcl
set_thread_count $::env(BLOCK_THREADS)"
set eco_route_setup "set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3"
