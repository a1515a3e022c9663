# capacity held back
# Metal2 is kept light for detailed routing, which is most of the run on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# clock trunks
source $::env(PLATFORM_DIR)/clock_rule.tcl
clock_trunk_rule
