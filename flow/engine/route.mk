include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# global route
# Timing is repaired again on global-route parasitics at both corners, then antennas. The SRAMs' inputs and the
# gates that the partition's inputs drive get diodes first, since the router sees neither an SRAM's own wire
# nor the top's wire behind an input pin.
export PRE_GLOBAL_ROUTE_TCL = $(hook_dir)/route_layers.tcl
export MACRO_DIODE_TCL = $(hook_dir)/macro_diodes.tcl
export PORT_DIODE_TCL = $(hook_dir)/port_diodes.tcl
export STACK_CROSSING_TCL = $(hook_dir)/stack_crossings.tcl
export POST_GLOBAL_ROUTE_TCL = $(hook_dir)/route_report.tcl
export SKIP_REPORT_METRICS = 1

# repair margins at global route
# On the extracted layout of p7 the lanes' sample nets were up to 0.56 ns slower than the global-route
# estimate, and long nets reached 1.5 ns of slew where the estimate showed none over 1 ns.
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# detailed route
# Trunk wires within this distance of a pin of their net are its pin access, where the clock trunk rule's
# layers and spacing give way.
export TRUNK_PIN_ACCESS = 1.0
