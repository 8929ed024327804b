# Signal layers and global routing capacity

set_routing_layers -signal Metal2-Metal5

# Detailed routing is slowest where Metal2 is crowded under the pins, so
# global routing leaves it the most room. The upper layers carry the long
# wires and lose only a little to the supply straps.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
