# Capacity held back by layer, most on Metal2, which carries the pin access,
# since a crowded Metal2 slows detailed routing far more than a longer global
# route does. It is set here, not at the floorplan, so that the placer does
# not inflate cells by it.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

# margins of the stock repair on global routes
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)
