include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The kit's fanout limit of 8 binds the tree too. Leaves of six sinks keep a clock gate to six flops or one
# buffer, and register clock pins near 150 ps of slew at the typical corner (about 0.23 ns at the slow one).
# The gated branches are balanced against the free ones level by level, since unbalanced they spread the
# arrivals over 0.84 ns at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100 -balance_levels
export PRE_CTS_TCL = $(hook_dir)/tree_slew.tcl

# repair after the tree
# The port budgets count from the built tree, so timing is repaired in the hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export TREE_SDC_FILE = $(project_dir)/flow/sdc/pcc_engine.sdc
export TREE_REPAIR_TCL = $(hook_dir)/tree_repair.tcl
