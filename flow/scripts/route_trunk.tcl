# Detailed route, first session: the clock trunk alone, on Metal4 and Metal5
# The trunk nets are the nets that global route gave the clock_trunk rule (clock_rule.tcl). Every other net
# loses its guides, so that the detailed router, which routes only nets with guides, routes the trunk alone, on
# the trunk's guides and with the signal range narrowed to Metal4 and Metal5. route_main.tcl then routes every
# other net around the trunk in a session of its own. Routed together with the other nets, 666 of 876 partition
# trunk nets reached their pins on Metal2 and Metal3 (release 1.5); routed first and held, none did (trial t13).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

set trunk {}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk $net
  } elseif {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
set unguided 0
foreach net $trunk {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "route_trunk: [llength $trunk] trunk nets, $unguided of them without guides; guides cleared on $cleared other nets"
if {[llength $trunk] == 0} {
  error "route_trunk: no net carries the clock trunk rule"
}

set_routing_layers -signal Metal4-Metal5
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas of the trunk, here on Metal4 and Metal5
# Left to the main route, the diodes' trunk nets were routed afresh there on every layer (7 nets on the partition).
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  puts "route_trunk: antenna round [incr rounds]"
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]

set unrouted {}
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "route_trunk: $violations violations; [llength $unrouted] trunk nets without wire"
if {[llength $unrouted] > 0} {
  error "route_trunk: trunk nets left without wire: [lrange $unrouted 0 9]"
}
# Violations left in the trunk stay in it, since the main route does not touch the trunk's wires. They are
# reported here and judged by sign-off's routing and layout checks.

orfs_write_db $::env(RESULTS_DIR)/5_2_trunk.odb
