include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
# Timing is repaired again on global-route parasitics at both corners, then antennas. The inputs of the SRAMs
# and partitions, and the gates that the partitions drive, get diodes first, since the router sees neither an
# SRAM's own wire nor any antenna figure of a partition.
export PRE_GLOBAL_ROUTE_TCL = $(hook_dir)/route_layers.tcl
export MACRO_DIODE_TCL = $(hook_dir)/block_diodes.tcl
export PORT_DIODE_TCL = $(hook_dir)/partition_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(hook_dir)/bank_route_report.tcl
export SKIP_REPORT_METRICS = 1

# Build r21a's global route cleared its overflow only at extra iteration 29 of the flow's 30. Sixty leave room for a
# netlist that needs a few more.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# repair margins at global route
# With the partition's 30% of slew margin, 17 hub nets of the receive staging ended 1 to 8% over the 1 ns limit
# on the extracted layout (run p12), so the top keeps 40%.
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# detailed route
# Trunk wires within this distance of a pin of their net are its pin access, where the clock trunk rule's
# layers and spacing give way.
export TRUNK_PIN_ACCESS = 1.0
