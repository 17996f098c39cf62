# layer adjustments
# Heavier on Metal2 and Metal3 than the placer should see: they halve detailed
# routing time, but set before placement they inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
