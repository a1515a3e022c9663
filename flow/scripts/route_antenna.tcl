# Trial t14, not called by the flow: the clock trunk routed first and held in the route stage and the ECO.
# Antenna rounds on a routed database, around the held clock trunk
# This session runs no global route. After global route in the same session, an antenna round left 9 held trunk
# nets open (trial t14, on 6a822b6); on its own, the same repair and two routes left none (t13 layout).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_SOURCE).odb $::env(ANTENNA_SDC)
source [file dirname [info script]]/trunk_hold.tcl
set held [trunk_held]
puts "route_antenna: [dict size $held] trunk nets held"

if {$::env(ANTENNA_FILL)} {
  remove_fillers
}

set copies [trunk_keep $held]
set report $::env(REPORTS_DIR)/$::env(ANTENNA_SOURCE)_antenna_drc.rpt
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  puts "route_antenna: round [incr rounds]"
  trunk_clear_guides $held route_antenna
  route_around_trunk $report [list -verbose 1] 3 $held route_antenna
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(ANTENNA_SOURCE)_antennas.log]} {
  puts "route_antenna: antenna violations left after $rounds rounds"
}
trunk_restore $held $copies route_antenna
trunk_changed $held route_antenna
if {![design_is_routed -verbose]} {
  error "route_antenna: design has unrouted nets"
}

if {$::env(ANTENNA_FILL)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ANTENNA_RESULT).odb
