# outline
# The plan's partition of about 1,070 x 970 um cannot hold the first synthesis: its standard cells take about
# 540,000 um2 after placement, against the plan's 320,000 um2 and the 640,000 um2 free beside the memories.
# The partition keeps its width, and with it the 1,085.28 um step of the top's row, and grows in height until
# the cells fill about 50% of the free area (1,068.48 um x 1,379.70 um of core less 390,500 um2 of memories and
# keep-outs), which leaves a little room under the 52% target. 1,070.40 um is 2,230 sites of 0.48 um and
# 1,384.32 um is 3,296 Metal3 tracks of 0.42 um. The core holds 365 rows of 3.78 um on the row grid, so the
# rails stay inside the outline.
export DIE_AREA = 0 0 1070.40 1384.32
export CORE_AREA = 0.96 3.78 1069.44 1383.48

export FASTROUTE_TCL = $(hook_dir)/fastroute.tcl

# scan flops replace plain flops before the grid is built
export POST_FLOORPLAN_TCL = $(hook_dir)/scan_replace.tcl

# memories, pins and keep-outs
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(hook_dir)/engine_macros.tcl
export POST_MACRO_PLACE_TCL = $(hook_dir)/engine_pins.tcl
export TAPCELL_TCL = $(hook_dir)/cut_rows.tcl

# power grid
export PDN_TCL = $(hook_dir)/engine_pdn.tcl
