# global routing resources
# The router's first iteration in run 12 left 61% of its violations on M2 and
# 27% on M3, at the platform's 0.25 reduction on every layer. The lower
# layers are reduced more, so that global routing moves longer connections up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.25

# clock nets that drive no register start at CLOCK_MIN_ROUTING_LAYER (see the
# flow's configuration); the router applies the clock range only to them
set_routing_layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
