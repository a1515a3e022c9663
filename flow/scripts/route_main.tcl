# Detailed route, second session: every net but the clock trunk, around the trunk's wires, with antenna repair
# route_trunk.tcl routed the trunk alone. Here global route runs again with the route stage's settings, and the
# other nets are routed as the flow's own detailed route does, with its antenna rounds, around the trunk held as
# special wiring (trunk_hold.tcl). The trunk's own antennas were repaired in its session. Run as a second call in
# the trunk's session, the main route went at a small part of its usual pace (trial t13), so it has a session of
# its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunk.odb 5_1_grt.sdc
source [file dirname [info script]]/trunk_hold.tcl
set held [trunk_held]
if {[dict size $held] == 0} {
  error "route_main: no routed trunk net in 5_2_trunk.odb"
}
set copies [trunk_to_special $held route_main]

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(MACRO_DIODE_TCL) ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_main.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# the flow's own detailed route and antenna rounds
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log] \
  $additional_args -verbose 1 -drc_report_iter_step 5]
route_around_trunk $held $copies $route_args route_main
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "route_main: design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
