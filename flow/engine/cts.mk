include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The kit's fanout limit of 8 binds the tree too. Leaves of six sinks keep a clock gate to six flops or one
# buffer, and register clock pins near 150 ps of slew at the typical corner (about 0.23 ns at the slow one).
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(hook_dir)/tree_slew.tcl

# repair after the tree
# The port budgets count from the built tree, so timing is repaired in the hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export TREE_SDC_FILE = $(project_dir)/flow/sdc/pcc_engine.sdc
export POST_CTS_TCL = $(hook_dir)/tree_repair.tcl
