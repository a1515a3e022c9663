# outline
# The frozen design places about 622,000 um2 of standard cells (run p13). At the 52% target that needs about
# 1,197,000 um2 beside the memories and their keep-outs, which the outline goal of 1,600,000 um2 just holds. The
# bank's outline of about 5:1 wants partitions wider and lower than the memories' stack, so the partition is
# 1,240.32 um wide (2,584 sites of 0.48 um) and 1,288.98 um high (3,069 tracks of 0.42 um, 341 rows of 3.78 um).
# The core keeps one site and one row inside the outline, so its 339 rows end on the rails.
export DIE_AREA = 0 0 1240.32 1288.98
export CORE_AREA = 0.96 3.78 1239.36 1285.20

export FASTROUTE_TCL = $(hook_dir)/fastroute.tcl

# scan flops replace plain flops before the grid is built
export POST_FLOORPLAN_TCL = $(hook_dir)/scan_replace.tcl

# memories, pins and keep-outs
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(hook_dir)/engine_macros.tcl
# At 68% (run e2) global routing did not converge: after 30 rounds it began to drop clock nets' rules, and
# placement's estimate had 16.7% of tiles overflowed against 13.4% in run p13. At 0.55 the 80-sample window's
# partition (build r16 of c028147) ended global routing with 27 overflowed tiles after four rounds of 30 iterations,
# with the trunk rule taken off clock nets; at 0.54 it ended with none after 5 iterations and no rule removed.
export MAC_BAND_DENSITY = 0.54
# The band's modules size it here and are held in it during global placement. The window unit's lane sample
# registers join the band. In the south band beside u_window they drove the multipliers 1 mm away and missed
# setup by 0.33 ns (run p9), while their own inputs come from registers. Once the window unit is over
# SYNTH_MINIMUM_KEEP_SIZE it keeps its hierarchy, and its registers are named with a slash, so either separator
# is matched (build r14 of a1bc505 left them out of the band).
export MAC_BAND_MODULES = g_lane* u_coef_unit* u_accumulator* u_tracking* u_coef_even* u_coef_odd* \
  u_window_unit?filter_sample* u_window_unit?update_sample*
export POST_MACRO_PLACE_TCL = $(hook_dir)/engine_pins.tcl
export TAPCELL_TCL = $(hook_dir)/cut_rows.tcl

# power grid
export PDN_TCL = $(hook_dir)/engine_pdn.tcl
