source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing as sign-off reads it
# The tree is built, so the port budgets count from it, and every corner gets sign-off's own parasitics.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach name $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_PARASITICS_DIR)/${name}_*.spef]
  if {[llength $spef] != 1} {
    error "eco: no parasitics of corner $name in $::env(ECO_PARASITICS_DIR)"
  }
  read_spef -corner $name [lindex $spef 0]
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# places and masters before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

global_connect
detailed_placement

# slew, capacitance and fanout of data nets, then setup and hold
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
global_connect
detailed_placement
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

report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas of the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  puts "eco: antenna violations left after $rounds rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
