source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRUNK_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]

# clock trunk nets routed again on Metal4 and Metal5 alone, once every other net is routed
# The detailed router takes no layer range from a net's guides: routed with the other nets, it joined the pins of
# most trunk nets on Metal2 and Metal3 within the pins' routing cells (666 of 876 in the partition, release 1.3).
# Routed alone first and then held, the trunk nets were rewired by the main route (run e4). Here the other nets
# keep their wires and the trunk nets, their wires removed, are routed last in a session whose routing layers are
# Metal4 and Metal5, so that only the via stacks at their pins reach below Metal4.
# A trial script (run t12), not in the flow: on the partition the route did not converge, since
# the layer range binds every net that the router moves, and the other nets' wires on Metal2 to Metal4 stand
# where the trunk's via stacks and wider wires go (trial t12). No SDC is read here, so the route stage's hook
# finds no clock nets; the trunk nets keep the rule that they were given at global route.
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk_nets
  }
}
puts "trunk_route: trunk nets to route again: $trunk_nets"
global_route -end_incremental

# The detailed router takes its layer range from the signal range.
set_routing_layers -signal Metal4-Metal5
detailed_route -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt -droute_end_iter 64 -verbose 1

if {[check_antennas]} {
  puts "trunk_route: antenna violations after the trunk route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
