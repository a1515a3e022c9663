# global placement
# A target density of 0.58 spreads the lanes' multipliers over the band. At 0.62 global route could not clear
# the overflow over g_lane[1] at the north end of the band, and took the trunk rule off clock nets there (build
# of 7aaf9ee).
export PLACE_DENSITY = 0.58

# bands of the MAC logic during global placement, with the modules of MAC_BAND_MODULES (floorplan settings)
export PRE_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands.tcl
export MAC_BAND_HALO = 10

# scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(hook_dir)/engine_bands_release.tcl
export SCAN_STITCH_TCL = $(hook_dir)/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3
# no chain ends on a synchronizer's stage
export SCAN_END_EXCLUDE = *stage1*

# repair
export POST_RESIZE_TCL = $(hook_dir)/connect_supplies.tcl

# detailed placement, flops left unmirrored so that the build repeats
export PRE_DETAIL_PLACE_TCL = $(hook_dir)/no_mirroring.tcl
