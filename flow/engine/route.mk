include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
# Timing is repaired again on global-route parasitics at both corners, then antennas.
export PRE_GLOBAL_ROUTE_TCL = $(hook_dir)/route_layers.tcl
export PORT_DIODE_TCL = $(hook_dir)/port_diodes.tcl
export STACK_CROSSING_TCL = $(hook_dir)/stack_crossings.tcl
export POST_GLOBAL_ROUTE_TCL = $(hook_dir)/route_report.tcl
export SKIP_REPORT_METRICS = 1
