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
