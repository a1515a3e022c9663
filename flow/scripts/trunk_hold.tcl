# The clock trunk held in place while other nets are routed around it
# The trunk nets are routed first, alone, on Metal4 and Metal5 (route_trunk.tcl). The detailed router routes
# only nets with guides, so a trunk net without guides keeps its wires as they are. Global route gives guides to
# every net that it routes, and an antenna repair to the nets that it gives a diode; these procedures take them
# off the trunk again, except on a trunk net that has gained a pin, which has to be routed afresh.

# trunk nets with wires: name -> {pins wire-entries wire-length}
proc trunk_held {} {
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL" && $wire ne "NULL"} {
      dict set held [$net getName] [list [llength [$net getITerms]] [$wire count] [$wire getLength]]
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
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [llength [$net getITerms]] [$wire count] [$wire getLength]] ne $figures} {
      lappend changed $name
    }
  }
  puts "$tag: trunk nets whose wires changed: [llength $changed] [lrange $changed 0 9]"
  return $changed
}

# The detailed router's markers after a route around the held trunk
# With the trunk's wires read back from the database, the router marks Metal Spacing between the via pads and
# wires of one trunk net that its own wires cover, where the trunk's own session had marked none: 508 markers,
# each naming one held trunk net alone, stood from the third iteration of the partition's main route on, and
# each further iteration took 1.5 to 5 minutes on them. Sign-off's routing and layout checks, which merge each
# net's shapes, did not flag them (trial t13). The route is held to trunk_route_iterations, and the markers
# left are counted here by kind; any that names another net is listed and left to sign-off's checks.
set trunk_route_iterations 8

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
