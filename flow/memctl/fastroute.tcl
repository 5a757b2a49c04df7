# Global routing layers and capacity

set_routing_layers -signal Metal2-Metal5

# Crowding Metal2 slows the detailed router most, so it keeps the largest
# share of its tracks in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
