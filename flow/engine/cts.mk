include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The kit's fanout limit of 8 binds the tree too. Leaves of six sinks keep a clock gate to six flops or one
# buffer, and register clock pins near 150 ps of slew at the typical corner (about 0.23 ns at the slow one).
# The gated branches are balanced against the free ones level by level, since unbalanced they spread the
# arrivals over 0.84 ns at the slow corner. The tree builder's own choice of sg13g2_buf_16 everywhere gave
# 56,000 um2 of clock buffers (run p13). Leaves of sg13g2_buf_4 still hold register clock pins to 0.12 ns of
# slew at the slow corner, and buf_8 between levels brings the tree to 42,000 um2, on the same placement.
# Each net behind a clock gate is a tree of its own with its own root buffer, 499 of them, which took
# 22,600 um2 as sg13g2_buf_16 (run e3): sg13g2_buf_8 serves them too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 6 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 100 -balance_levels \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8}
export PRE_CTS_TCL = $(hook_dir)/tree_slew.tcl

# arrivals balanced after the tree
# Registers within 0.08 ns of the latest one at the slow corner, and SRAM clocks no later than the earliest
# register that takes their read data. A lead of 0.1 ns put u_window's clock pins 0.11 ns ahead of every register
# of the partition after routing, and outside the skew target (release 1.1).
export TREE_BALANCE_TCL = $(hook_dir)/tree_balance.tcl
export BALANCE_TOLERANCE = 0.08
export BALANCE_SRAM_LEAD = 0.0

# scan chains restitched in the order of the tree, ahead of hold repair
export SCAN_REORDER_TCL = $(hook_dir)/scan_reorder.tcl

# repair after the tree
# The port budgets count from the built tree, so timing is repaired in the hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export TREE_SDC_FILE = $(project_dir)/flow/sdc/pcc_engine.sdc
export TREE_REPAIR_TCL = $(hook_dir)/tree_repair.tcl

# the tree builder's buffers placed along the tree before the repairs
export TREE_PLACE_TCL = $(hook_dir)/tree_place.tcl
