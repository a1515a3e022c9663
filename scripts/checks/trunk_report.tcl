proc need_file {path what} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "$what is missing or empty: '$path'"
  }
  return $path
}

# layout, cells and the functional clocks
read_db [need_file $::env(CHECK_ODB) "routed database"]
foreach library $::env(CHECK_LIBS) {
  read_liberty [need_file $library "Liberty file"]
}
set ::SIGNOFF_MODE func
source [need_file $::env(CHECK_SDC) "constraint file"]

# a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers {Metal4 Metal5}
# Wires on other layers are allowed only as access to a pin of the net, within this distance of it.
set access_um $::env(CHECK_PIN_ACCESS)

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# a wire that lies wholly within the access distance of one of the net's pins
proc reaches_pin {box pins} {
  global access_um dbu
  set reach [expr {round($access_um * $dbu)}]
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
      return 1
    }
  }
  return 0
}

# memories, whose area takes only Metal5
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    error "macro [$inst getName] ([$master getName]) has no Liberty view"
  }
  if {[get_property $cell is_memory]} {
    set box [$inst getBBox]
    lappend memories [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# clock gates, found by their Liberty attribute since OpenSTA does not give it as a property
set clock_gates {}
foreach library $::env(CHECK_LIBS) {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set cell ""
  foreach {match name attribute} [regexp -all -inline -line \
    {^\s*(?:cell\s*\(\s*"?([^")\s]+)"?\s*\)|(clock_gating_integrated_cell)\s*:)} $text] {
    if {$name ne ""} {
      set cell $name
    } elseif {$cell ne ""} {
      dict set clock_gates $cell 1
    }
  }
}

# trunk nets
# A clock net is a trunk net when every load is a buffer, an inverter, the clock pin of a clock gate or the clock pin
# of a hardened partition, antenna diodes aside, and it reaches no port. A net that reaches a register, a latch or a
# memory is a leaf net.
proc load_kind {iterm} {
  global clock_gates
  set master [[$iterm getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    error "[$master getName] has no Liberty view"
  }
  if {[$master isBlock]} {
    return [expr {[get_property $cell is_memory] ? "memory" : "partition"}]
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  # an antenna diode, which has no output, loads the net and ends no path
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    return diode
  }
  if {[dict exists $clock_gates [$master getName]]} {
    set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$port ne "" && [get_property $port is_clock]} {
      return gate
    }
  }
  return leaf
}

set trunks {}
foreach net [sta::find_all_clk_nets] {
  set kinds {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend kinds [load_kind $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds port
    } else {
      set driver "port [$bterm getName]"
    }
  }
  set leaves [lsearch -all -inline -not -regexp $kinds {^(buffer|gate|partition|diode)$}]
  if {[llength $kinds] && ![llength $leaves]} {
    lappend trunks $net $driver [llength $kinds] [llength [lsearch -all $kinds gate]]
    set is_trunk($net) 1
  }
}
if {![llength $trunks]} {
  error "no trunk net found"
}

# clock gates that drive registers without a buffer between
set gate_count 0
set gate_direct 0
set gate_mixed 0
set direct_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $clock_gates [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          dict set kinds [expr {[load_kind $load] in {buffer gate diode} ? "buffer" : "register"}] 1
        }
      }
    }
  }
  if {[dict exists $kinds register]} {
    incr gate_direct
    lappend direct_gates [$inst getName]
    if {[dict exists $kinds buffer]} {
      incr gate_mixed
    }
  }
}

# width and spacing of a net's non-default rule on the trunk layers
proc rule_figures {net} {
  global tech trunk_layers
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return {}
  }
  set figures [list name [$rule getName]]
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      dict set figures $name {0 0}
    } else {
      dict set figures $name [list [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
  }
  return $figures
}

# wires of a net: {layer xmin ymin xmax ymax} for each segment, special segments included
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_segments {net} {
  global path_iterator path path_shape
  set segments {}
  if {[$net getWire] ne "NULL"} {
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        lappend segments [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $segments
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# trunk wires on Metal4 and Metal5 beyond pin access, by layer and tile
# Wires on other layers are faults already and keep the default rule there. The clearance is measured out to search_um beyond the required spacing, so a clean level still shows its
# narrowest gap.
set started [clock milliseconds]
set tile [expr {10 * $dbu}]
set search_um 1.0
set measured_layers {}
set count 0
foreach {net driver loads gates} $trunks {
  set segments [wire_segments $net]
  set pins [pin_boxes $net]
  dict set wiring $net [list $segments $pins]
  set rule [$net getNonDefaultRule]
  foreach segment $segments {
    lassign $segment name x0 y0 x1 y1
    if {$name ni $trunk_layers || [reaches_pin [list $x0 $y0 $x1 $y1] $pins]} {
      continue
    }
    set layer [$tech findLayer $name]
    set spacing [expr {2 * [$layer getSpacing]}]
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      set spacing [expr {max($spacing, [[$rule getLayerRule $layer] getSpacing])}]
    }
    incr count
    set trunk_shape($count) [list $net $name $x0 $y0 $x1 $y1 $spacing]
    dict set measured_layers $name 1
    set reach [expr {$spacing + round($search_um * $dbu)}]
    for {set ix [expr {($x0 - $reach) / $tile}]} {$ix <= ($x1 + $reach) / $tile} {incr ix} {
      for {set iy [expr {($y0 - $reach) / $tile}]} {$iy <= ($y1 + $reach) / $tile} {incr iy} {
        lappend tiles($name,$ix,$iy) $count
      }
    }
  }
}

# one shape of another net, a special wire or an obstruction against the trunk wires of its tiles
set neighbours 0
proc neighbour {name x0 y0 x1 y1 owner kind what} {
  global tiles tile trunk_shape nearest violation neighbours
  incr neighbours
  for {set ix [expr {$x0 / $tile}]} {$ix <= $x1 / $tile} {incr ix} {
    for {set iy [expr {$y0 / $tile}]} {$iy <= $y1 / $tile} {incr iy} {
      if {![info exists tiles($name,$ix,$iy)]} {
        continue
      }
      foreach index $tiles($name,$ix,$iy) {
        lassign $trunk_shape($index) net - tx0 ty0 tx1 ty1 spacing
        if {$net eq $owner} {
          continue
        }
        set dx [expr {max(0, $tx0 - $x1, $x0 - $tx1)}]
        set dy [expr {max(0, $ty0 - $y1, $y0 - $ty1)}]
        set gap [expr {hypot($dx, $dy)}]
        if {[info exists nearest($index)] && $gap >= [lindex $nearest($index) 0]} {
          if {$gap < $spacing && ![info exists violation($index,$neighbours)]} {
            set violation($index,$neighbours) [list $gap $kind $what $x0 $y0 $x1 $y1]
          }
          continue
        }
        set nearest($index) [list $gap $kind $what $x0 $y0 $x1 $y1]
        if {$gap < $spacing} {
          set violation($index,$neighbours) $nearest($index)
        }
      }
    }
  }
}

# via shapes on the measured layers, relative to the via's origin
proc via_boxes {via} {
  global via_cache measured_layers
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $measured_layers [$layer getName]]} {
        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc via_of {shape} {
  set via [$shape getTechVia]
  return [expr {$via eq "NULL" ? [$shape getVia] : $via}]
}

proc layer_name {layer} {
  global layer_cache
  if {![info exists layer_cache($layer)]} {
    set layer_cache($layer) [$layer getName]
  }
  return $layer_cache($layer)
}

# regular wires and vias of every net
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kind [expr {[info exists is_trunk($net)] ? "trunk" : "signal"}]
  set what [$net getName]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [via_of $shape]
        set boxes [via_boxes $via]
        if {![llength $boxes]} {
          continue
        }
        set origin [$via getBBox]
        set dx [expr {[$shape xMin] - [$origin xMin]}]
        set dy [expr {[$shape yMin] - [$origin yMin]}]
        foreach {name x0 y0 x1 y1} $boxes {
          neighbour $name [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $net "$kind via" $what
        }
      } else {
        set name [layer_name [$shape getTechLayer]]
        if {[dict exists $measured_layers $name]} {
          neighbour $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net "$kind wire" $what
        }
      }
    }
  }
}

# special wires and their vias
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "special"}]
  set what [$net getName]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] dx dy
        foreach {name x0 y0 x1 y1} [via_boxes $via] {
          neighbour $name [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $net "$kind via" $what
        }
      } else {
        set name [layer_name [$box getTechLayer]]
        if {[dict exists $measured_layers $name]} {
          neighbour $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net \
            [expr {$kind eq "power" ? "power strap" : "special wire"}] $what
        }
      }
    }
  }
}

# obstructions and pin shapes of each master on the measured layers
proc master_shapes {master} {
  global master_cache measured_layers
  if {[info exists master_cache($master)]} {
    return $master_cache($master)
  }
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $measured_layers [$layer getName]]} {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $measured_layers [$layer getName]]} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
        }
      }
    }
  }
  set master_cache($master) $shapes
  return $shapes
}

# a master's box placed in the orientation of its instance, whose location is its lower left corner
proc placed_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 {set box [list $x0 $y0 $x1 $y1]}
    MX {set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]}
    MY {set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1]}
    R180 {set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]]}
    R90 {set box [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1]}
    R270 {set box [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]]}
    MXR90 {set box [list $y0 $x0 $y1 $x1]}
    MYR90 {set box [list [expr {$height - $y1}] [expr {$width - $x1}] [expr {$height - $y0}] [expr {$width - $x0}]]}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

foreach inst [$block getInsts] {
  set shapes [master_shapes [$inst getMaster]]
  if {![llength $shapes]} {
    continue
  }
  set what "[$inst getName] ([[$inst getMaster] getName])"
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1 pin
    set box [placed_box $inst $x0 $y0 $x1 $y1]
    if {$pin eq ""} {
      neighbour $name {*}$box "" obstruction $what
    } else {
      set iterm [$inst findITerm $pin]
      set owner [expr {$iterm eq "NULL" ? "" : [$iterm getNet]}]
      neighbour $name {*}$box $owner pin "[$inst getName]/$pin"
    }
  }
}

# block obstructions and port shapes
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $measured_layers [$layer getName]]} {
    neighbour [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" obstruction "block obstruction"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $measured_layers [$layer getName]]} {
        neighbour [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getNet] pin "port [$bterm getName]"
      }
    }
  }
}

# the gap between two boxes, as its middle point in um
proc gap_place {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2.0}]
  set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0}]
  return [format "(%.3f, %.3f)" [um $x] [um $y]]
}

# clearance of each trunk net and the violations, narrowest first
set clearances {}
set worst {}
for {set index 1} {$index <= $count} {incr index} {
  if {![info exists nearest($index)]} {
    continue
  }
  set net [lindex $trunk_shape($index) 0]
  set gap [lindex $nearest($index) 0]
  if {![dict exists $clearances $net] || $gap < [dict get $clearances $net]} {
    dict set clearances $net $gap
  }
  if {![llength $worst] || $gap < [lindex $worst 0]} {
    set worst [list $gap $index]
  }
}
set violations {}
foreach key [array names violation] {
  set index [lindex [split $key ,] 0]
  lappend violations [list [lindex $violation($key) 0] $index {*}[lrange $violation($key) 1 end]]
}
set violations [lsort -real -index 0 $violations]
set violation_kinds {}
set clearance_faults {}
foreach item $violations {
  lassign $item gap index kind what x0 y0 x1 y1
  lassign $trunk_shape($index) net name tx0 ty0 tx1 ty1 spacing
  dict incr violation_kinds $kind
  dict lappend clearance_faults $net [format "clearance %.3f um to %s %s on %s at %s" [um $gap] $kind $what $name \
    [gap_place [list $tx0 $ty0 $tx1 $ty1] [list $x0 $y0 $x1 $y1]]]
}
set clearance_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# each trunk net against the rule
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock trunk nets of [$block getName]"
puts $report ""
puts $report "A trunk net is a clock net that reaches no register, latch, SRAM or port: every load is a buffer, an inverter, the clock\
  pin of a clock gate or the clock pin of a hardened partition, antenna diodes aside. Its wires must lie on Metal4 and Metal5 only, at least twice\
  the layer's default width, under a rule of at least twice the default spacing, and on Metal5 alone over an SRAM. Every trunk\
  wire on Metal4 and Metal5 must also keep the rule's spacing, and at least twice the default, from every wire, via and pin of\
  another net, every special wire and every obstruction on its layer. A wire that lies wholly within $access_um um of a pin of the net reaches that pin\
  and is counted under access, on any layer and at any width, and its clearance is not measured. Lengths are in um, widths\
  the narrowest trunk wire on Metal4 and Metal5, spacings the rule's on those layers, and the clearance the narrowest gap\
  to another shape measured up to $search_um um beyond the spacing, in um. Gates counts the clock gates among the loads."
puts $report ""
puts $report [format "%-44s %-40s %5s %5s %9s %9s %9s %9s %7s %7s %-16s %7s %7s %9s %s" net driver loads gates Metal4 Metal5 \
  other access width4 width5 rule space4 space5 clearance verdict]
set checked 0
set failed 0
set failing {}
set totals {Metal4 0.0 Metal5 0.0 other 0.0 access 0.0}
set other_layers {}
set gate_nets 0
set gate_other {}
foreach {net driver loads gates} $trunks {
  incr checked
  set faults {}
  set length {Metal4 0.0 Metal5 0.0 other 0.0 access 0.0}
  set narrowest {Metal4 {} Metal5 {}}
  if {$gates} {
    incr gate_nets
  }

  # rule
  set rule [rule_figures $net]
  set rule_text none
  set spacings {- -}
  if {![llength $rule]} {
    lappend faults "no non-default rule"
  } else {
    set rule_text [dict get $rule name]
    set spacings {}
    foreach name $trunk_layers {
      set layer [$tech findLayer $name]
      lassign [dict get $rule $name] width spacing
      lappend spacings [um $spacing]
      if {$width < 2 * [$layer getWidth]} {
        lappend faults "rule width [um $width] on $name"
      }
      if {$spacing < 2 * [$layer getSpacing]} {
        lappend faults "rule spacing [um $spacing] on $name"
      }
    }
  }

  # wires
  lassign [dict get $wiring $net] segments pins
  if {![llength $segments]} {
    lappend faults "not routed"
  }
  foreach segment $segments {
    lassign $segment name x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set span [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    if {[reaches_pin $box $pins]} {
      dict set length access [expr {[dict get $length access] + $span}]
      continue
    }
    if {$name ni $trunk_layers} {
      dict set length other [expr {[dict get $length other] + $span}]
      dict set other_layers $name [expr {([dict exists $other_layers $name] ? [dict get $other_layers $name] : 0.0) + $span}]
      if {$gates} {
        dict set gate_other $name [expr {([dict exists $gate_other $name] ? [dict get $gate_other $name] : 0.0) + $span}]
      }
      lappend faults "[format %.2f $span] um on $name at ([um $x0], [um $y0])"
      continue
    }
    dict set length $name [expr {[dict get $length $name] + $span}]
    set least [dict get $narrowest $name]
    if {$least eq "" || $width < $least} {
      dict set narrowest $name $width
    }
    if {$width < 2 * [[$tech findLayer $name] getWidth]} {
      lappend faults "[um $width] um wide on $name at ([um $x0], [um $y0])"
    }
    if {$name eq "Metal4"} {
      foreach {memory memory_box} $memories {
        if {[overlaps $box $memory_box]} {
          lappend faults "Metal4 over $memory at ([um $x0], [um $y0])"
          break
        }
      }
    }
  }
  foreach key {Metal4 Metal5 other access} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $length $key]}]
  }

  # clearance
  set clearance -
  if {[dict exists $clearances $net]} {
    set clearance [format %.3f [um [dict get $clearances $net]]]
  }
  if {[dict exists $clearance_faults $net]} {
    lappend faults {*}[dict get $clearance_faults $net]
  }

  set widths {}
  foreach name $trunk_layers {
    set least [dict get $narrowest $name]
    lappend widths [expr {$least eq "" ? "-" : [um $least]}]
  }
  set verdict pass
  if {[llength $faults]} {
    lappend failing [$net getName] [lindex $faults 0]
    set verdict "FAIL: [join [lrange $faults 0 2] {; }]"
    if {[llength $faults] > 3} {
      append verdict " and [expr {[llength $faults] - 3}] more"
    }
    incr failed
  }
  puts $report [format "%-44s %-40s %5d %5d %9.1f %9.1f %9.1f %9.1f %7s %7s %-16s %7s %7s %9s %s" [$net getName] $driver \
    $loads $gates [dict get $length Metal4] [dict get $length Metal5] [dict get $length other] [dict get $length access] \
    {*}$widths $rule_text {*}$spacings $clearance $verdict]
}

# summary
proc layer_lengths {lengths} {
  set parts {}
  foreach name [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.1f um" $name [dict get $lengths $name]]
  }
  return [expr {[llength $parts] ? [join $parts ", "] : "none"}]
}
set worst_text "none within reach"
if {[llength $worst]} {
  lassign $worst gap index
  lassign $trunk_shape($index) net name tx0 ty0 tx1 ty1 spacing
  lassign $nearest($index) - kind what x0 y0 x1 y1
  set worst_text [format "%.3f um (%.3f um required) on %s at %s, net %s to %s %s" [um $gap] [um $spacing] $name \
    [gap_place [list $tx0 $ty0 $tx1 $ty1] [list $x0 $y0 $x1 $y1]] [$net getName] $kind $what]
}
set kinds_text [join [lmap {kind number} $violation_kinds {string cat "$kind $number"}] ", "]
set summary [list \
  [format "%d trunk nets, %d with a violation. Wire on Metal4 %.1f um, on Metal5 %.1f um, on other layers %.1f um,\
    at pins %.1f um." $checked $failed [dict get $totals Metal4] [dict get $totals Metal5] [dict get $totals other] \
    [dict get $totals access]] \
  "Wire on other layers: [layer_lengths $other_layers]." \
  "$gate_nets trunk nets drive clock gates. Their wire on other layers: [layer_lengths $gate_other]." \
  "$gate_count clock gates, $gate_direct of them drive registers directly ($gate_mixed of these also buffers)[expr {$gate_direct ?\
    ": [join [lrange $direct_gates 0 9] {, }][expr {$gate_direct > 10 ? " and more" : ""}]" : ""}]." \
  "Worst clearance: $worst_text." \
  [format "%d clearance violations%s, over %d trunk wire shapes measured against %d shapes in %.1f s." [llength $violations] \
    [expr {[llength $violations] ? " ($kinds_text)" : ""}] $count $neighbours $clearance_seconds]]
puts $report ""
foreach line $summary {
  puts $report $line
}
if {[llength $violations]} {
  puts $report ""
  puts $report "Clearance violations, narrowest first:"
  puts $report [format "%-8s %8s %8s %-26s %-44s %-14s %s" layer gap needed place "trunk net" neighbour name]
  foreach item $violations {
    lassign $item gap index kind what x0 y0 x1 y1
    lassign $trunk_shape($index) net name tx0 ty0 tx1 ty1 spacing
    puts $report [format "%-8s %8.3f %8.3f %-26s %-44s %-14s %s" $name [um $gap] [um $spacing] \
      [gap_place [list $tx0 $ty0 $tx1 $ty1] [list $x0 $y0 $x1 $y1]] [$net getName] $kind $what]
  }
}
close $report

# table
puts ""
puts "clock trunk [$block getName], report $::env(CHECK_REPORT)"
puts [format "%-12s %9s" layer "length um"]
foreach key {Metal4 Metal5} {
  puts [format "%-12s %9.1f" $key [dict get $totals $key]]
}
foreach name [lsort [dict keys $other_layers]] {
  puts [format "%-12s %9.1f" $name [dict get $other_layers $name]]
}
puts [format "%-12s %9.1f" access [dict get $totals access]]
foreach line [lrange $summary 1 end] {
  puts $line
}
foreach {name fault} [lrange $failing 0 39] {
  puts "violation  $name: $fault"
}
foreach item [lrange $violations 0 19] {
  lassign $item gap index kind what
  lassign $trunk_shape($index) net name
  puts [format "clearance  %s: %.3f um on %s to %s %s" [$net getName] [um $gap] $name $kind $what]
}
puts [format "%d trunk nets, %d with a violation: %s" $checked $failed [expr {$failed ? "FAIL" : "pass"}]]
exit [expr {$failed > 0}]
