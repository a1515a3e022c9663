# capacity held back
# Metal2 is kept light for detailed routing, which is most of the run on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# clock trunks
source $::env(PLATFORM_DIR)/clock_rule.tcl
clock_trunk_rule

# diodes at hardened blocks' inputs, then at the partition's inputs or the gates that partitions drive
if {[info exists ::env(MACRO_DIODE_TCL)]} {
  source $::env(MACRO_DIODE_TCL)
}
if {[info exists ::env(PORT_DIODE_TCL)]} {
  source $::env(PORT_DIODE_TCL)
}

# nets across the partition's memory stack
if {[info exists ::env(STACK_CROSSING_TCL)]} {
  source $::env(STACK_CROSSING_TCL)
}
