# outline
# The partitions of 1,240.32 x 1,288.98 um stand in a row over a south channel of 26.46 um (seven rows above the
# die edge), and the core ends one row above them, so the bank is 1,319.64 um high (3,142 tracks of 0.42 um,
# 348 rows). Its width follows from the outline goal of 8,800,000 um2 and the aspect ratio of about 5:1: 6,660.00
# um (13,875 sites of 0.48 um) gives 8,788,802 um2 and 5.05:1. The four partitions with their three gaps of
# 14.88 um take 5,005.92 um, the column east of u_engine3 two gaps and the gap west of u_engine0 one, which
# leaves the hub 1,607.52 um of core width. With its three memories and their keep-outs that is about
# 1,714,000 um2 of free area.
export DIE_AREA = 0 0 6660.00 1319.64
export CORE_AREA = 0.96 3.78 6659.04 1319.22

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
