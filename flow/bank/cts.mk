include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The trunk from clk to the four partition pins and the hub branch are placed by their own script. The tree
# builder then builds only the hub's tree below its tap, the trees behind the hub's clock gates and the ring
# clock's tree. Leaves of six sinks keep a clock gate to six flops or one buffer under the kit's fanout limit
# of 8.
export CTS_CLUSTER_SIZE = 6
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100

# buffers of the tree builder
# Left to choose, it used sg13g2_buf_16 throughout, 125,000 um2 of the hub (run p14). Each net behind a hub
# clock gate is a tree of its own with its own root buffer, 1,826 of them (run p15), which drive a few leaf
# buffers nearby: sg13g2_buf_8 serves them at 24 um2 against 45 for sg13g2_buf_16.
export CTS_BUFFERS = -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -balance_levels
export PRE_CTS_TCL = $(hook_dir)/bank_trunk.tcl

# insertion delay of the partition's own tree at the slow corner
# Left empty, the hub is balanced to max_clock_tree_path of the partition's slow view, which is the routed
# partition's. A figure given here stands in for views of the placed partition, which have no tree.
export ENGINE_INSERTION_DELAY ?=

# repair after the tree
# The port budgets count from the built tree, so timing is repaired in a session of its own, after the SDC is
# read again. The same session balances the hub against the partitions.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
export TREE_SDC_FILE = $(project_dir)/flow/sdc/pcc_bank.sdc
export TREE_REPAIR_TCL = $(hook_dir)/bank_tree_repair.tcl

# hub arrivals balanced after the tree, as in the partition
# No SRAM lead, as in the partition: with 0.1 ns, u_loopstate's clock pin was the earliest end of the flat
# spread, and the top's SRAM read paths keep over 0.5 ns of slack without it (release 1.9).
export TREE_BALANCE_TCL = $(hook_dir)/tree_balance.tcl
export BALANCE_TOLERANCE = 0.08
export BALANCE_SRAM_LEAD = 0.0

# scan chains restitched in the order of the tree, ahead of hold repair
export SCAN_REORDER_TCL = $(hook_dir)/scan_reorder.tcl

# the tree builder's buffers placed along the tree before the repairs
export TREE_PLACE_TCL = $(hook_dir)/tree_place.tcl
