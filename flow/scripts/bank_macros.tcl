set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo

# core and placement grid
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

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

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions in a row over the south channel
# The channel stays at 30 um or less. The gap between partitions is the whole number of sites nearest to
# 15 um without exceeding it (31 sites, 14.88 um). The row ends two gaps short of the east edge of the core,
# because u_engine3's east link pins need their tie cells beside them: with the row flush to the edge those
# nets overflowed global route along it (7,876). Two gaps leave rows and a supply strap pair outside the
# partition's 10 um halo. The hub ends one gap west of u_engine0.
set engines {}
for {set e 0} {$e < 4} {incr e} {
  lappend engines [macro_instance u_engine$e]
}
set engine_width [width_of [lindex $engines 0]]
set channel_limit 30.0
set die_lly [expr {[[$block getDieArea] yMin] / double($dbu)}]
set engine_y [snap_down [expr {$die_lly + $channel_limit}] $core_lly $row_height]
set gap [expr {floor(15.0 / $site_width) * $site_width}]
set row_width [expr {4 * $engine_width + 3 * $gap}]
set engine_x [snap_down [expr {$core_urx - $row_width - 2 * $gap}] $core_llx $site_width]
set hub_east [expr {$engine_x - $gap}]
foreach inst $engines {
  place_macro -macro_name [$inst getName] -location [list $engine_x $engine_y] -orientation R0 -exact
  set engine_x [expr {$engine_x + $engine_width + $gap}]
}

# hub memories against the west edge
# u_loopstate lies along the south edge of the hub, pins up toward the scheduler, distribution and
# collection band, over a band of ten rows for the reference port. u_rxbuf1 (pins up) and u_rxbuf0 (pins
# down) face the receive staging band between them, and a band for the residual port stays along the north
# edge. Of the height left, the scheduler band takes 40% and the other two 30% each.
set loopstate [macro_instance {*u_loopstate[./]u_macro}]
set rxbuf0 [macro_instance {*u_rxbuf0[./]u_macro}]
set rxbuf1 [macro_instance {*u_rxbuf1[./]u_macro}]
set loopstate_height [height_of $loopstate]
set rxbuf_height [height_of $rxbuf0]
set reference_band [expr {10 * $row_height}]
set free_height [expr {$core_ury - $core_lly - $reference_band - $loopstate_height - 2 * $rxbuf_height}]
set residual_band [expr {0.3 * $free_height}]
set staging_band [expr {0.3 * $free_height}]

set loopstate_y [expr {$core_lly + $reference_band}]
set rxbuf0_y [snap_down [expr {$core_ury - $residual_band - $rxbuf_height}] $core_lly $row_height]
set rxbuf1_y [snap_down [expr {$rxbuf0_y - $staging_band - $rxbuf_height}] $core_lly $row_height]
place_macro -macro_name [$loopstate getName] -location [list $core_llx $loopstate_y] -orientation MX -exact
place_macro -macro_name [$rxbuf1 getName] -location [list $core_llx $rxbuf1_y] -orientation MX -exact
place_macro -macro_name [$rxbuf0 getName] -location [list $core_llx $rxbuf0_y] -orientation R0 -exact
if {$core_llx + [width_of $loopstate] + $halo > $hub_east} {
  error "u_loopstate does not fit in the hub"
}

foreach inst [concat $engines [list $loopstate $rxbuf1 $rxbuf0]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# plain channel under the partitions
# Global placement keeps out of it, so that only the clock trunk, the ring, reset, scan and test wires and the
# buffers that repair puts on them use its rows.
create_blockage -region [list $hub_east $core_lly $core_urx $engine_y] -soft
puts [format "hub %.2f um wide, channel %.2f um high, gaps %.2f um" [expr {$hub_east - $core_llx}] \
  [expr {$engine_y - $die_lly}] $gap]
