# global placement
export PLACE_DENSITY = 0.62

# bands of the MAC logic during global placement
export PRE_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands.tcl
export MAC_BAND_MODULES = g_lane* u_coef_unit* u_accumulator* u_tracking* u_coef_even* u_coef_odd*
export MAC_BAND_HALO = 10

# scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands_release.tcl
export SCAN_STITCH_TCL = $(hook_dir)/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3

# repair
export POST_RESIZE_TCL = $(hook_dir)/connect_supplies.tcl
