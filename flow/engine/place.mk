# global placement
export PLACE_DENSITY = 0.62

# scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(hook_dir)/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3

# repair
export POST_RESIZE_TCL = $(hook_dir)/connect_supplies.tcl
