# Routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route the clock tree's trunks above the cells' pins, where the tree builder
# prices them. On Metal2 and Metal3 the long trunks of the SRAM column's side came
# out up to 0.3 ns slower than the tree stage's estimate, which spread the
# registers' arrivals from 0.08 to 0.40 ns.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Metal2 carries the cells' pins and the SRAM pins, so it gets the largest reserve.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
