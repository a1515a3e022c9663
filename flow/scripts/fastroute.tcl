set_routing_layers -signal Metal2-Metal5

# capacity held back
# The placer inflates cells by these figures as well, so they stay below what detailed routing would want.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
