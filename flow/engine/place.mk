# global placement
# A target density of 0.58 spreads the lanes' multipliers over the band. At 0.62 global route could not clear
# the overflow over g_lane[1] at the north end of the band, and took the trunk rule off clock nets there (build
# of 7aaf9ee).
export PLACE_DENSITY = 0.58

# bands of the MAC logic during global placement
# The window unit's lane sample registers join the band. In the south band beside u_window they drove the
# multipliers 1 mm away and missed setup by 0.33 ns (run p9), while their own inputs come from registers.
export PRE_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands.tcl
export MAC_BAND_MODULES = g_lane* u_coef_unit* u_accumulator* u_tracking* u_coef_even* u_coef_odd* \
  u_window_unit.filter_sample* u_window_unit.update_sample*
export MAC_BAND_HALO = 10

# scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands_release.tcl
export SCAN_STITCH_TCL = $(hook_dir)/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3

# repair
export POST_RESIZE_TCL = $(hook_dir)/connect_supplies.tcl

# detailed placement, flops left unmirrored so that the build repeats
export PRE_DETAIL_PLACE_TCL = $(hook_dir)/no_mirroring.tcl
