# The clock trunk held in place while other nets are routed around it
# The trunk nets (the nets that global route gives the clock_trunk rule) are routed first, alone, on Metal4 and
# Metal5 (route_trunk.tcl). For every later detailed route, in the route stage and the ECO rounds, their wires
# are written as special wiring and the nets marked special: the detailed router then reads them as fixed shapes
# of their nets and neither reroutes nor rips them up. After the route the special wiring is taken off and each
# net gets its own wire back, as it was.
# Held as ordinary wires without guides, the router still worked on them: it marked same-net spacing between
# their via pads, took minutes an iteration on those markers, and left held nets open (9 in one try, clk in the
# next: trial t14). Held as special wiring, the partition routed at the usual pace (trial t16).

# pins and a hash of the wire's encoding
# The Tcl binding gives dbWire getLength as a pointer, so the encoding itself is hashed.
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

# trunk nets whose wires differ from the held ones
proc trunk_changed {held tag} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name figures} $held {
    if {[trunk_signature [$block findNet $name]] ne $figures} {
      lappend changed $name
    }
  }
  puts "$tag: trunk nets whose wires differ from the held ones: [llength $changed] [lrange $changed 0 9]"
  return $changed
}

# the net's pins, each grown by the access distance
proc trunk_access_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc trunk_within {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach access $boxes {
    lassign $access ax0 ay0 ax1 ay1
    if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
      return 1
    }
  }
  return 0
}

# the held trunk as special wiring; returns detached copies of the wires
# Each segment and via of the wire becomes a box of the net's special wiring, at its own size, so the trunk's
# double width stands. Global route leaves special nets alone, so their guides are cleared here and again
# before each route (trunk_route).
# The router keeps only a layer's default spacing to special wiring, so each segment on Metal4 and Metal5 that
# does not lie within the pin access distance of one of the net's pins gets a second box around it, grown by
# the rule's spacing less the default. Other nets then keep the rule's spacing from the trunk. The boxes go
# with the special wiring after the route.
proc trunk_to_special {held tag} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [expr {round($::env(TRUNK_PIN_ACCESS) * [$block getDbUnitsPerMicron])}]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "$tag: no clock_trunk rule"
  }
  set grow [dict create]
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "$tag: the clock_trunk rule has no $name"
    }
    dict set grow $name [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
  }
  set kept 0
  set keeper [odb::dbNet_create $block trunk_keeper]
  set copies [dict create]
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set segments 0
  set vias 0
  set patches 0
  dict for {name figures} $held {
    set net [$block findNet $name]
    set wire [$net getWire]
    set copy [odb::dbWire_create $keeper]
    $copy append $wire
    $copy detach
    dict set copies $name $copy
    set swire [odb::dbSWire_create $net ROUTED]
    set access [trunk_access_boxes $net $reach]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
            [expr {[$shape yMin] - [$via_box yMin]}] NONE
          incr vias
        } else {
          set layer [$shape getTechLayer]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          odb::dbSBox_create $swire $layer {*}$box NONE
          incr segments
          if {[dict exists $grow [$layer getName]] && ![trunk_within $box $access]} {
            set extra [dict get $grow [$layer getName]]
            lassign $box x0 y0 x1 y1
            odb::dbSBox_create $swire $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
              [expr {$x1 + $extra}] [expr {$y1 + $extra}] NONE
            incr kept
          }
        }
      }
    }
    incr patches [trunk_patches $wire $swire $tag]
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
  }
  odb::dbNet_destroy $keeper
  puts "$tag: [dict size $held] trunk nets held as special wiring ($segments segments, $vias vias, $patches patches,\
    $kept spacing boxes)"
  return $copies
}

# the wire's rectangles (patches) as boxes of the special wiring
# The wire's path iterator leaves out the rectangles that the router adds for minimum area at via stacks, and the
# Tcl binding cannot read them from the decoder, so they are read from the wire's encoding: a rectangle is the
# opcode 14, with its four offsets from the current point in its own and the next three data words. The router
# writes each as a path of its own (the path's opcode 0 gives the layer's id) and a point (opcodes 4 and 5 give
# x and y). Held without them, the main route put other nets' wires into them: 75 shorts and 183 spacing errors
# at sign-off on the partition (trial t16).
proc trunk_patches {wire swire tag} {
  set tech [ord::get_db_tech]
  set length [$wire length]
  set layer ""
  set x ""
  set y ""
  set count 0
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1F}]
    set data [$wire getData $index]
    switch -- $opcode {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set x ""
        set y ""
      }
      4 { set x $data }
      5 { set y $data }
      14 {
        if {$layer eq "" || $layer eq "NULL" || $x eq "" || $y eq "" || $index + 3 >= $length} {
          error "$tag: a rectangle of [[$wire getNet] getName] at word $index follows no path and point"
        }
        set offsets [list $data]
        for {set word 1} {$word <= 3} {incr word} {
          if {([$wire getOpcode [expr {$index + $word}]] & 0x1F) != 11} {
            error "$tag: a rectangle of [[$wire getNet] getName] at word $index lacks its offsets"
          }
          lappend offsets [$wire getData [expr {$index + $word}]]
        }
        lassign $offsets dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
        incr index 3
        incr count
      }
      3 - 6 - 11 - 12 - 15 - 16 - 17 {}
      default {
        set layer ""
      }
    }
  }
  return $count
}

# the special wiring taken off, each trunk net's own wire put back; fails unless every one is as it was
proc trunk_from_special {held copies tag} {
  set block [ord::get_db_block]
  dict for {name figures} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "$tag: held trunk net $name was given a wire of its own"
    }
    [dict get $copies $name] attach $net
  }
  set changed [trunk_changed $held $tag]
  if {[llength $changed]} {
    error "$tag: trunk wires not put back as they were: [lrange $changed 0 9]"
  }
}

# a command run with the held trunk's pins taken off their nets for the while
# The router's pin access stops (a crash in writing the access points back) while a net with pins is special,
# and so does antenna repair once the router has run in the session, since it has the router update the access
# points of the cells that it touches. The route then takes the access points as found (-no_pin_access), and
# cells that have none, such as new diodes, stop it, so pin access runs again before every route. dont_touch
# bars taking a pin off a net, so the mark is lifted from the cells and nets concerned and put back.
proc trunk_pins_off {held tag command} {
  set block [ord::get_db_block]
  set links {}
  set marked {}
  dict for {name figures} $held {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend marked $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
      }
      lappend links $iterm $net
      $iterm disconnect
    }
  }
  set result [uplevel 1 $command]
  foreach {iterm net} $links {
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
  puts "$tag: $command with [expr {[llength $links] / 2}] trunk pins off their nets"
  return $result
}

# a detailed route around the held trunk, with antenna rounds
# The trunk is held as special wiring for the whole of it. Pin access run with the trunk's own wires in place
# left 508 markers of same-net spacing on the trunk that no later iteration cleared (trial t16); global route
# with them in place did not. The trunk's antennas were repaired in its own session.
proc trunk_route {held route_args tag} {
  # The router reads a special net's guides too, and stops on them (DRT-0218); global route and antenna repair
  # may give them.
  set block [ord::get_db_block]
  dict for {name figures} $held {
    [$block findNet $name] clearGuides
  }
  trunk_pins_off $held $tag pin_access
  detailed_route -no_pin_access {*}$route_args
}

proc route_around_trunk {held copies route_args tag} {
  trunk_route $held $route_args $tag
  set rounds 0
  while {[check_antennas] && $rounds < 5} {
    trunk_pins_off $held $tag repair_antennas
    trunk_route $held $route_args $tag
    incr rounds
  }
  puts "$tag: $rounds antenna rounds, [detailed_route_num_drvs] router violations left"
  trunk_from_special $held $copies $tag
}
