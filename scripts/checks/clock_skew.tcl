source [file join [file dirname [info script]] load_flat.tcl]
set spread_limit $::env(CHECK_SKEW_LIMIT)
set latency_limit $::env(CHECK_LATENCY_LIMIT)

# arrivals exist once the design is timed
worst_slack -max

# edge that clocks a register or memory, from its clock-to-output arc
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# latest arrival of that edge at the pin for each clock, counted from the source edge that launched it
proc latencies {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# clock pins of registers and memories
# Clock gates are left out. Their output carries the clock on, so the registers behind them count instead.
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set instance [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction==output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin [get_property [get_property $instance liberty_cell] is_memory]
  }
}
if {[llength $sinks] == 0} {
  error "no register clock pin found"
}

# arrival at each
# A clock pin that a constant holds, behind a clock gate whose enable is tied off, is counted apart. One that no
# clock reaches otherwise fails.
set stopped {}
set unclocked {}
set arrivals {}
foreach {pin memory} $sinks {
  set name [get_full_name $pin]
  set edge [active_edge [lindex [$pin vertices] 0]]
  set found [expr {$edge eq "" ? {} : [latencies $pin $edge]}]
  if {![dict size $found]} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend stopped $name
    } else {
      lappend unclocked $name
    }
    continue
  }
  dict for {clock latency} $found {
    dict lappend arrivals $clock [list [sta::time_sta_ui $latency] $name $memory]
  }
}

# table
set failed 0
puts ""
puts [format "clock arrival %s, mode %s, corner %s, spread limit %.3f ns, arrival limit %.3f ns" $::env(CHECK_TOP) \
  $check_mode $check_corner $spread_limit $latency_limit]
puts [format "%-10s %7s %8s %8s %8s %8s  %s" clock pins "min" "mean" "max" spread verdict]
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  set sum 0.0
  set memories 0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
    incr memories [lindex $entry 2]
  }
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  set misses {}
  if {$spread > $spread_limit} {
    lappend misses spread
  }
  if {$latest > $latency_limit} {
    lappend misses arrival
  }
  set verdict pass
  if {[llength $misses]} {
    set verdict "FAIL ([join $misses {, }])"
    incr failed
  }
  puts [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f  %s\n%-10s %7s earliest %s, latest %s" $clock [llength $entries] $earliest \
    [expr {$sum / [llength $entries]}] $latest $spread $verdict "" "" $earliest_pin $latest_pin]
  puts [format "%-10s %7d memory clock pins among them" "" $memories]
}
if {[llength $stopped]} {
  puts "[llength $stopped] clock pins held by a constant, for example [lrange $stopped 0 2]"
}
if {[llength $unclocked]} {
  incr failed
  puts "FAIL: [llength $unclocked] clock pins get no clock, for example [lrange $unclocked 0 4]"
}
exit [expr {$failed > 0}]
