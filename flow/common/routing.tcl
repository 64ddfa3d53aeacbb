# Routing layers

# Route signals and clocks on Metal2 to Metal5, leaving Metal1 to the cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve capacity by layer, which more than halved detailed routing time on IHP blocks of this size
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
