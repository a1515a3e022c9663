# outline
# The plan's hub of about 805 um cannot hold the first synthesis: the top's standard cells take about
# 955,000 um2 after placement, against the plan's 370,000 um2. With the partitions' revised height of
# 1,384.32 um, the hub grows in width until the cells fill about 53% of its free area beside its three
# memories: 1,562.88 um of core width leaves about 1,800,000 um2. The partitions stand on a channel of 26.46 um
# (seven rows above the die edge), the core ends one row above them, and the four partitions with their three
# gaps of 14.88 um take the 4,326.24 um east of the hub and its gap. 5,905.92 um is 12,304 sites of 0.48 um and
# 1,414.14 um is 3,367 Metal3 tracks of 0.42 um; the core holds 373 rows.
export DIE_AREA = 0 0 5905.92 1414.14
export CORE_AREA = 0.96 3.78 5904.96 1413.72

export FASTROUTE_TCL = $(hook_dir)/fastroute.tcl

# scan flops replace plain flops before the grid is built
export POST_FLOORPLAN_TCL = $(hook_dir)/scan_replace.tcl

# memories, partitions, pins and keep-outs
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(hook_dir)/bank_macros.tcl
export POST_MACRO_PLACE_TCL = $(hook_dir)/bank_pins.tcl
export TAPCELL_TCL = $(hook_dir)/cut_rows.tcl

# power grid
export PDN_TCL = $(hook_dir)/bank_pdn.tcl
