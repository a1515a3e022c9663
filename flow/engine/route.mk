include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
# Repair at global route is left out of this stage, so that the overflow and slack are those of the tree's own repair.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(hook_dir)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(hook_dir)/route_report.tcl
