# layer adjustments
# Heavier on Metal2 and Metal3 than the placer should see: they halve detailed
# routing time, but set before placement they inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The flow writes its constraints out again after each stage and drops the pin
# lists of the verdict loop's set_max_delay, so the repair after global
# routing reads the constraints again, as the tree's step does.
set ::clock_tree_built 1
source $::env(UBD_SDC)
