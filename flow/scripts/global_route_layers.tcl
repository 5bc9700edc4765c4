# Capacity held back by layer: Metal2 carries most pin access, and a crowded
# Metal2 slows detailed routing far more than a longer global route does.
# Set here, not at the floorplan, so that the placer does not inflate cells
# by them.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
