# Trial t14, not called by the flow: the clock trunk routed first and held in the route stage and the ECO.
# Detailed route, second session: every net but the clock trunk, around the trunk's wires
# route_trunk.tcl routed the trunk alone. Here global route runs again with the route stage's settings, the trunk
# nets' guides are cleared so that the detailed router takes their wires as they are, and the other nets are
# routed as the flow's detailed route does (antenna repair in rounds). Run as a second call in the trunk's
# session, the main route went at a small part of its usual pace (trial t13), so it has a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunk.odb 5_1_grt.sdc
set block [ord::get_db_block]

# the trunk: nets with the clock_trunk rule and their wires from the first session
source [file dirname [info script]]/trunk_hold.tcl
set held [trunk_held]
puts "route_main: [dict size $held] trunk nets held"
if {[dict size $held] == 0} {
  error "route_main: no routed trunk net in 5_2_trunk.odb"
}

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_main.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

trunk_clear_guides $held route_main

set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args -verbose 1 -drc_report_iter_step 5]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
route_around_trunk $report $route_args 8 $held route_main
trunk_changed $held route_main

# Antennas are repaired in a session of their own (route_antenna.tcl). After global route in this session, an
# antenna round here left 9 held trunk nets open (trial t14, on 6a822b6); in a session without global
# route the same repair and two routes left none (t13 layout).
if {![design_is_routed -verbose]} {
  error "route_main: design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_main.odb
