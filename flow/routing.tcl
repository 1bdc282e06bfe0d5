# Global routing layers

# Route signals on met1 to met4 only, and clocks on met3 and met4. The
# reductions leave room on the lower layers for pin access, where the
# cells' own met1 and the dense met2 pin escapes crowd the tracks.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
