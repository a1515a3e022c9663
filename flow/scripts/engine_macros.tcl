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

# cell area of the MAC and update band
# The band holds the modules of MAC_BAND_MODULES at MAC_BAND_DENSITY, the link and control band and the east
# column the rest. Sized for an even density of about 43% across the partition, the band let global placement
# spread each lane's multipliers over it, with nets up to 0.13 pF inside one multiplier and setup 1.69 ns short
# after the tree (run e1), with the release step's fault too. The band of run p13, at 71%, had met setup by 0.84 ns
# at that stage.
set band_cells 0.0
set all_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set all_cells [expr {$all_cells + $area}]
  foreach pattern $::env(MAC_BAND_MODULES) {
    if {[string match $pattern [$inst getName]]} {
      set band_cells [expr {$band_cells + $area}]
      break
    }
  }
}
set band_share [expr {$band_cells / $all_cells}]

# free area beside the memories and their keep-outs
# u_coef_odd stands at the top of the core, so its keep-out above lies outside it. The west keep-outs lie
# outside the core too.
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set coef_width [expr {[[$coef_odd getMaster] getWidth] / double($dbu)}]
set window_width [expr {[[$window getMaster] getWidth] / double($dbu)}]
set memory_area [expr {($coef_width + $halo) * ($coef_height + $halo) + ($coef_width + $halo) * ($coef_height + 2 * $halo) \
  + ($window_width + $halo) * ($window_height + 2 * $halo)}]
set free_area [expr {$core_width * ($core_ury - $core_lly) - $memory_area}]

# bands
# The MAC and update band lies between the two coefficient memories, whose pins face into it. The link and control band runs along the south edge under u_window, whose pins face
# down, and shares the east column beside u_coef_even and u_window. u_coef_even and u_window sit back to back,
# so their keep-outs meet and leave no sliver of rows.
set odd_y [snap_down [expr {$core_ury - $coef_height}] $core_lly $row_height]
set mac_band [expr {$band_cells / $::env(MAC_BAND_DENSITY) / $core_width}]
set even_y [snap_down [expr {$odd_y - 2 * $halo - $mac_band - $coef_height}] $core_lly $row_height]
set window_y [snap_down [expr {$even_y - 2 * $halo - $window_height}] $core_lly $row_height]
if {$window_y - $halo - $core_lly < 40 * $row_height} {
  error [format "link and control band of %.2f um is too low" [expr {$window_y - $halo - $core_lly}]]
}
puts [format "band cells %.0f of %.0f um2 (%.1f%%), free area %.0f um2" $band_cells $all_cells \
  [expr {100.0 * $band_share}] $free_area]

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
  [expr {$odd_y - $even_y - $coef_height - 2 * $halo}] [expr {$window_y - $halo - $core_lly}]]
