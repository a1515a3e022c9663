source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing as sign-off reads it
# The tree is built, so the port budgets count from it, and every corner gets sign-off's own parasitics. The
# parasitics go in ahead of the SDC, whose port budgets take the mean register clock arrival when it is read.
proc read_signoff_parasitics {} {
  foreach name $::env(CORNERS) {
    set spef [glob -nocomplain $::env(ECO_PARASITICS_DIR)/${name}_*.spef]
    if {[llength $spef] != 1} {
      error "eco: no parasitics of corner $name in $::env(ECO_PARASITICS_DIR)"
    }
    read_spef -corner $name [lindex $spef 0]
  }
}
read_signoff_parasitics
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# places and masters before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# legalisation of new and resized cells only
# Unchanged cells are held LOCKED around it. Left free, legalisation shifted clock buffers beside the new
# cells, and their nets, rerouted from old guides, came out in two pieces (83 opens at sign-off's LVS).
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(MACRO_DIODE_TCL) ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

global_connect
legalize_changed $before

# slew, capacitance and fanout of data nets, then setup and hold
# The parasitics are sign-off's, so the margins cover only what the ECO's own routing changes. The route
# stage's 0.4 ns and 0.1 ns stand in for wires that global route could not yet see, and here gave 351 hold
# buffers where sign-off saw 7 misses. With 0.03 ns of setup margin and 10% of slew margin, rerouting and
# the antenna diodes left 3 setup misses up to -0.044 ns and 9 slew misses on the e3 ECO. With 0.1 ns, the
# ECO read +0.105 ns after its repair on the rebuilt tree and sign-off -0.245 ns on the same path, where the
# trunk nets routed afresh clocked the capture register 0.11 ns earlier and a repeater that the repair had
# modelled with no wire drove 96 fF (trial t4 on b8792fa): 0.3 ns covers both.
set ::env(SETUP_SLACK_MARGIN) 0.3
set ::env(HOLD_SLACK_MARGIN) 0.03
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# cells may change footprint here
# The kit's setting keeps each resized cell to its footprint, so a fanout buffer of sg13g2_buf_1 that the
# repair put on 12 loads could not be made larger and left 1.145 ns of slew (release trial on 6a7d6d5).
set ::env(MATCH_CELL_FOOTPRINT) 0

# no sg13g2_buf_1 among the ECO's new buffers
# The first repair pass models its new nets with no wire and so takes the smallest buffer: a repeater of
# sg13g2_buf_1 halfway along a 705 um net of the lane logic drove 101 fF at sign-off, 0.62 ns a stage, and
# left setup at -0.174 ns where the ECO had read +0.283 (trial t6). Hold buffers are delay cells and unchanged.
set_dont_use sg13g2_buf_1
repair_design_helper

# the repair's own nets on estimated wires
# With sign-off's parasitics read, repair_design models the nets that it makes with no wire (EST-0027): its
# fanout buffers of sg13g2_buf_1 drove loads up to 530 um away and left 1.385 ns of slew at sign-off
# (release 1.0, fanout12044 and two more). A second pass on placement estimates repairs those nets. Sign-off's
# parasitics are then read again, so that they stand for every net that they hold, and the estimates for the
# nets that the ECO made. repair_design itself stops on that mix (EST-0104, trial t5), so it runs before;
# repair_timing takes it.
estimate_parasitics -placement
repair_design_helper
read_signoff_parasitics
repair_timing_helper -setup
repair_timing_helper -hold
global_connect
legalize_changed $before
check_placement -verbose

# wires of the nets whose cells moved, changed or came new
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: nets to route again: $touched"

global_route -end_incremental

# the clock trunk held
# The trunk was routed first and alone on Metal4 and Metal5 in the route stage (route_trunk.tcl). Its nets that
# keep their wires here are held as special wiring through the ECO's route (trunk_hold.tcl); one whose wires
# were taken off above is routed again with the other nets. Routed afresh with every other net in the ECO, 666
# of 876 trunk nets reached their pins on Metal2 and Metal3 (release 1.5); left with ordinary wires, the router
# rewired 83 of them and left each in two pieces (sign-off's LVS on the e3 ECO).
source [file dirname [info script]]/trunk_hold.tcl
set held [trunk_held]
set copies [trunk_to_special $held eco]

report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
route_around_trunk $held $copies $route_args eco
if {[check_antennas]} {
  puts "eco: antenna violations left"
}
if {![design_is_routed -verbose]} {
  error "eco: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
