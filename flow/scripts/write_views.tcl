source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the project's constraints without port drivers
# With TIMING_VIEWS set the SDC leaves out set_driving_cell, which write_timing_model would count into every
# arc from the clock port.
# On the routed partition the clocks are propagated through its tree and the wires are extracted. The wires go
# in first, since the port budgets take the mean register clock arrival when the SDC is read.
# VIEW_SPEF names an extraction of this corner to use in place of the flow's: the top's views are written with
# sign-off's, which must then exist.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef $::env(VIEW_SPEF)
  if {![file readable $spef] || [file size $spef] == 0} {
    error "extraction $spef is missing or empty"
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# no derates
# write_timing_model leaves the derates out of the arcs: release 1.7's views came out byte for byte the same
# with and without them. They are removed here so that the view says so plainly. The level above derates the
# view's delay arcs once, with its own OCV and aging derates.
unset_timing_derate

# one corner a session
# CORNERS names a single corner here. With two loaded, the fast view would get the slow clock-to-output.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
