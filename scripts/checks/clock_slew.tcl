source [file join [file dirname [info script]] load_flat.tcl]
set limit $::env(CHECK_SLEW_LIMIT)

# pins of the clock network
# Every leaf pin that carries a clock counts: the clock ports, the tree's buffers and inverters at input and output,
# clock gates, muxes and the clock pins of registers and memories.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  error "no clock pin found"
}

# kind of each pin
# A cell that passes the clock on, other than a buffer or an inverter, is a clock gate or a mux.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance liberty_cell]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {[get_property $cell is_memory]} {
    return memory
  }
  foreach output [get_pins -of_objects $instance -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      return gate
    }
  }
  return register
}

# delays of the whole design
# Every delay is found before the first read. Read lazily from the clock ports on, OpenSTA left out a load that
# the constraints put on a net inside a partition.
sta::find_delays

# slew at each pin, worst of rise and fall
set kinds {port buffer gate register memory}
set over {}
foreach kind $kinds {
  dict set worst $kind {0.0 {}}
  dict set count $kind 0
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  set kind [pin_kind $pin]
  dict incr count $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin] $kind]
  }
}

# table
puts ""
puts [format "clock slew %s, mode %s, corner %s, limit %.3f ns" $::env(CHECK_TOP) $check_mode $check_corner $limit]
puts [format "%-10s %7s %10s  %s" pins count "worst (ns)" "worst pin"]
foreach kind $kinds {
  lassign [dict get $worst $kind] slew name
  puts [format "%-10s %7d %10.3f  %s" $kind [dict get $count $kind] $slew $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $entry slew name kind
  puts [format "over       %.3f ns  %s (%s)" $slew $name $kind]
}
puts [format "%d of %d clock pins over %.3f ns: %s" [llength $over] [llength $clock_pins] $limit \
  [expr {[llength $over] ? "FAIL" : "pass"}]]
exit [expr {[llength $over] > 0}]
