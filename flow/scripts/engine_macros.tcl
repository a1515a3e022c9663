set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo

# core and placement grid
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc macro_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set coef_odd [macro_instance {*u_coef_odd[./]u_macro}]
set coef_even [macro_instance {*u_coef_even[./]u_macro}]
set window [macro_instance {*u_window[./]u_macro}]
set coef_height [expr {[[$coef_odd getMaster] getHeight] / double($dbu)}]
set window_height [expr {[[$window getMaster] getHeight] / double($dbu)}]

# bands
# The MAC and update band lies between the two coefficient memories, whose pins face into it. The link and
# control band runs along the south edge under u_window, whose pins face down. u_coef_even and u_window sit
# back to back, so their keep-outs meet and leave no sliver of rows. The two bands share the rest of the
# height equally.
set odd_y [snap_down [expr {$core_ury - $coef_height}] $core_lly $row_height]
set free_height [expr {$odd_y - $core_lly - $coef_height - 2 * $halo - $window_height}]
set mac_band [expr {$free_height / 2.0}]
set even_y [snap_down [expr {$odd_y - $mac_band - $coef_height}] $core_lly $row_height]
set window_y [snap_down [expr {$even_y - 2 * $halo - $window_height}] $core_lly $row_height]

# memories against the west edge
# Their keep-out on the west side lies outside the core, and the east side leaves a column for logic.
set memory_x $core_llx
place_macro -macro_name [$coef_odd getName] -location [list $memory_x $odd_y] -orientation R0 -exact
place_macro -macro_name [$coef_even getName] -location [list $memory_x $even_y] -orientation MX -exact
place_macro -macro_name [$window getName] -location [list $memory_x $window_y] -orientation R0 -exact

foreach inst [list $coef_odd $coef_even $window] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "bands: mac %.2f um, link and control %.2f um" \
  [expr {$odd_y - $even_y - $coef_height}] [expr {$window_y - $core_lly}]]
