set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_near {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# link pins
# Every link signal leaves on the east edge at the height at which it enters on the west edge, so that
# neighbouring partitions connect straight across the gap between them. The pins sit in the link and control
# band under u_window, centred in it, on every second Metal3 track.
set window_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*u_window[./]u_macro} [$inst getName]]} {
    set window_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
if {$window_y eq ""} {
  error "u_window is not placed"
}
set track_pitch 0.42
set link_pitch [expr {2 * $track_pitch}]
set eastward [ports_matching {dist_in_*}]
set westward [ports_matching {coll_out_*}]
set link_count [expr {[llength $eastward] + [llength $westward]}]
set band_middle [expr {($core_lly + $window_y - $halo) / 2.0}]
set link_y [track_near [expr {$band_middle - ($link_count - 1) * $link_pitch / 2.0}] $track_pitch]

foreach west [concat $eastward $westward] {
  set east [string map {dist_in_ dist_out_ coll_out_ coll_in_} $west]
  place_pin -pin_name $west -layer Metal3 -location [list 0 $link_y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_urx $link_y] -pin_size {1.0 0.2} \
    -force_to_die_boundary
  set link_y [expr {$link_y + $link_pitch}]
}

# clock, reset and test pins
# clk takes the middle of the south edge, where the trunk in the channel below reaches it. The reset and test
# controls lie west of it and the scan outputs east of it. clk is on Metal4, the trunk's lower layer: the top's
# trunk, routed on Metal4 and Metal5 alone, cannot reach a Metal2 pin at the partition's edge, since the via
# down to it lands in the partition's blockage on Metal3 and Metal4 (4 nets, 20 shorts).
set column_pitch 0.48
set clock_x [track_near [expr {$die_urx / 2.0}] $column_pitch]
set control_pitch [expr {10 * $column_pitch}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary

set x [expr {$clock_x - 2 * $control_pitch}]
foreach name [concat rst_n test_mode scan_en [ports_matching {scan_in*}]] {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x - $control_pitch}]
}
set x [expr {$clock_x + 2 * $control_pitch}]
foreach name [ports_matching {scan_out*}] {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $control_pitch}]
}

# every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
