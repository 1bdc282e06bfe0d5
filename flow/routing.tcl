# Global routing layers

# Route signals on met1 to met4 only, and clocks on met3 and met4. Every
# layer gives up a fifth of its tracks. Reductions of 0.45 and 0.35 on met1
# and met2 doubled the listed overflow of the same placement
# (runs/placed-040.rst), and 0.6 and 0.45 on pass16's clock trees gave
# 58,243 overflows against 1,231 (runs/route-s9.rst).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
