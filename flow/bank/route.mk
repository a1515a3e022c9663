include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
# Timing is repaired again on global-route parasitics at both corners, then antennas. The gates that the
# partitions drive get diodes first, since the partitions' abstracts have no antenna figures.
export PRE_GLOBAL_ROUTE_TCL = $(hook_dir)/route_layers.tcl
export PORT_DIODE_TCL = $(hook_dir)/partition_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(hook_dir)/bank_route_report.tcl
export SKIP_REPORT_METRICS = 1

# repair margins at global route, as in the partition
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
