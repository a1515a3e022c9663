set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo
set track_pitch 0.42
set column_pitch 0.48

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

proc box_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "$pattern is not placed"
}

# places a row of pins on one edge, centred on a point along it
proc pin_row {names side layer centre pitch} {
  set block [ord::get_db_block]
  set die_urx [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_ury [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set along [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $side {
      west  { set location [list 0 $along]; set size {1.0 0.2} }
      east  { set location [list $die_urx $along]; set size {1.0 0.2} }
      south { set location [list $along 0]; set size {0.2 1.0} }
      north { set location [list $along $die_ury]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

set engine0 [box_of u_engine0]
set engine1 [box_of u_engine1]
set engine2 [box_of u_engine2]
set hub_east [expr {[lindex $engine0 0] - ([lindex $engine1 0] - [lindex $engine0 2])}]
set hub_middle [track_near [expr {$hub_east / 2.0}] $column_pitch]

# receive port, west, beside the staging band between u_rxbuf1 and u_rxbuf0
set rxbuf0 [box_of {*u_rxbuf0[./]u_macro}]
set rxbuf1 [box_of {*u_rxbuf1[./]u_macro}]
set staging_middle [track_near [expr {([lindex $rxbuf1 3] + [lindex $rxbuf0 1]) / 2.0}] $track_pitch]
pin_row [ports_matching {rx_*}] west Metal3 $staging_middle [expr {2 * $track_pitch}]

# residual port, north, and reference port, south, both at the middle of the hub
pin_row [ports_matching {res_*}] north Metal2 $hub_middle [expr {4 * $column_pitch}]
pin_row [ports_matching {ref_*}] south Metal2 $hub_middle [expr {4 * $column_pitch}]

# register ring, east, in the height of the channel
set channel_middle [track_near [expr {($core_lly + [lindex $engine0 1] - $halo) / 2.0}] $track_pitch]
pin_row [ports_matching {ring_in_* ring_out_*}] east Metal3 $channel_middle [expr {2 * $track_pitch}]

# clock, reset and test controls
# clk enters in the middle of the row of partitions, between u_engine1 and u_engine2, where the trunk in the
# channel splits toward the partitions. The resets and test controls that reach every partition lie beside
# it. Each partition's four chains enter and leave straight below its own scan pins, and the top's chains
# 16 and 17 and the ring clock and reset are at the hub.
set clock_x [track_near [expr {([lindex $engine1 2] + [lindex $engine2 0]) / 2.0}] $column_pitch]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
pin_row {rst_n test_mode scan_en} south Metal2 [expr {$clock_x - 20 * $column_pitch}] [expr {10 * $column_pitch}]

for {set e 0} {$e < 4} {incr e} {
  foreach direction {scan_in scan_out} {
    for {set c 0} {$c < 4} {incr c} {
      set geometry [lindex [[[$block findInst u_engine$e] findITerm "$direction\[$c\]"] getGeometries] 0]
      set rect [lindex $geometry 1]
      set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
      set name "$direction\[[expr {4 * $e + $c}]\]"
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    }
  }
}
set hub_controls {ring_clk ring_rst_n scan_in[16] scan_in[17] scan_out[16] scan_out[17]}
pin_row $hub_controls south Metal2 [expr {$hub_east - 40.0}] [expr {10 * $column_pitch}]

# every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
