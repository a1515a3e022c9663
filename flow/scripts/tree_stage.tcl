source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# repair after the tree, in a session of its own
# After the tree builder's placement padding, the first parasitics estimate that followed a legalisation
# stopped with EST-0104, in the tree builder's session and in a fresh one alike. No padding is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if {[info exists ::env(TREE_REPAIR_TCL)]} {
  source $::env(TREE_REPAIR_TCL)
}

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
