# Trial t14, not called by the flow: the clock trunk routed first and held in the route stage and the ECO.
# The clock trunk held in place while other nets are routed around it
# The trunk nets are routed first, alone, on Metal4 and Metal5 (route_trunk.tcl). The detailed router routes
# only nets with guides, so a trunk net without guides keeps its wires as they are. Global route gives guides to
# every net that it routes, and an antenna repair to the nets that it gives a diode; these procedures take them
# off the trunk again, except on a trunk net that has gained a pin, which has to be routed afresh.

# pins and a hash of the wire's encoding
proc trunk_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list [llength [$net getITerms]] none]
  }
  set hash 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    set hash [expr {($hash * 31 + [$wire getData $index] * 7 + [$wire getOpcode $index]) % 1000000007}]
  }
  return [list [llength [$net getITerms]] [$wire length] $hash]
}

# trunk nets with wires: name -> signature
proc trunk_held {} {
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set held [$net getName] [trunk_signature $net]
    }
  }
  return $held
}

# guides cleared on every held trunk net that has its pins of before; returns the nets that gained a pin
proc trunk_clear_guides {held tag} {
  set block [ord::get_db_block]
  set cleared 0
  set gained {}
  dict for {name figures} $held {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] != [lindex $figures 0]} {
      lappend gained $name
    } elseif {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  puts "$tag: guides cleared on $cleared trunk nets; [llength $gained] trunk nets gained a pin and are routed afresh [lrange $gained 0 9]"
  return $gained
}

# trunk nets whose wires differ from the held ones
proc trunk_changed {held tag} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name figures} $held {
    if {[trunk_signature [$block findNet $name]] ne $figures} {
      lappend changed $name
    }
  }
  puts "$tag: trunk nets whose wires changed: [llength $changed] [lrange $changed 0 9]"
  return $changed
}

# The detailed router's markers after a route around the held trunk
# With the trunk's wires read back from the database, the router marks Metal Spacing between the via pads of one
# trunk net where the net's own wire covers them, as if it read the wire at the layer's default width; the trunk's
# own session marks none. On the partition 508 such markers stood from the main route's third iteration on, at
# 1.5 to 5 minutes an iteration, and an antenna round's route doubled them (trial t14).
# Sign-off's routing and layout checks, which read the real shapes, did not flag them (trial t13). So each route
# around the trunk ends at a set iteration and counts the markers left by kind, and runs again, for a few
# iterations, only while a marker names another net.
proc trunk_markers {report held tag} {
  if {![file exists $report]} {
    error "$tag: no router report $report"
  }
  set stream [open $report]
  set trunk_only 0
  set other {}
  set type ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      set others 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        } else {
          incr others
        }
      }
      if {$others == 0 && [llength $nets] == 1 && ([dict exists $held [lindex $nets 0]]
          || [dict exists $held [string map {\\ ""} [lindex $nets 0]]])} {
        incr trunk_only
      } else {
        lappend other "$type: $sources"
      }
    }
  }
  close $stream
  puts "$tag: router markers naming one held trunk net alone: $trunk_only; other markers: [llength $other]"
  foreach marker [lrange $other 0 19] {
    puts "$tag:   $marker"
  }
  return [llength $other]
}

proc route_around_trunk {report route_args iterations held tag} {
  detailed_route -output_drc $report -droute_end_iter $iterations {*}$route_args
  set calls 1
  while {[trunk_markers $report $held $tag] > 0 && $calls < 3} {
    detailed_route -output_drc $report -droute_end_iter 3 {*}$route_args
    incr calls
  }
}

# detached copies of the held trunk's wires, to be put back after a route
proc trunk_keep {held} {
  set block [ord::get_db_block]
  set keeper [odb::dbNet_create $block trunk_keeper]
  set copies [dict create]
  dict for {name figures} $held {
    set copy [odb::dbWire_create $keeper]
    $copy append [[$block findNet $name] getWire]
    $copy detach
    dict set copies $name $copy
  }
  odb::dbNet_destroy $keeper
  return $copies
}

# the kept wire back on every changed trunk net that has its pins of before
proc trunk_restore {held copies tag} {
  set block [ord::get_db_block]
  set restored 0
  foreach name [trunk_changed $held $tag] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] != [lindex [dict get $held $name] 0]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $copies $name] attach $net
    incr restored
  }
  puts "$tag: trunk wires put back: $restored"
}
