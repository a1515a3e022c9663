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

# trunk nets
# A clock net is a trunk net when every load is a buffer, an inverter or the clock pin of a hardened partition,
# and it reaches no port. A net that reaches a register, a latch, a clock gate or a memory is a leaf net.
proc load_kind {iterm} {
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
  set leaves [lsearch -all -inline -not -regexp $kinds {^(buffer|partition)$}]
  if {[llength $kinds] && ![llength $leaves]} {
    lappend trunks $net $driver [llength $kinds]
  }
}
if {![llength $trunks]} {
  error "no trunk net found"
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

# wires of a net: {layer xmin ymin xmax ymax} for each segment
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_segments {net} {
  global path_iterator path path_shape
  set segments {}
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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

# each trunk net against the rule
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock trunk nets of [$block getName]"
puts $report ""
puts $report "A trunk net is a clock net whose every load is a buffer, an inverter or the clock pin of a hardened partition. Its\
  wires must lie on Metal4 and Metal5 only, at least twice the layer's default width, under a rule of at least twice the\
  default spacing, and on Metal5 alone over an SRAM. A wire that lies wholly within $access_um um of a pin of the net\
  reaches that pin and is counted under access, on any layer and at any width. Lengths are in um, widths the narrowest\
  trunk wire on Metal4 and Metal5, and spacings the rule's on those layers, in um."
puts $report ""
puts $report [format "%-44s %-40s %5s %9s %9s %9s %9s %7s %7s %-16s %7s %7s %s" net driver loads Metal4 Metal5 other \
  access width4 width5 rule space4 space5 verdict]
set checked 0
set failed 0
set failing {}
set totals {Metal4 0.0 Metal5 0.0 other 0.0 access 0.0}
foreach {net driver loads} $trunks {
  incr checked
  set faults {}
  set length {Metal4 0.0 Metal5 0.0 other 0.0 access 0.0}
  set narrowest {Metal4 {} Metal5 {}}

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
  if {[$net getWire] eq "NULL"} {
    lappend faults "not routed"
    set segments {}
  } else {
    set segments [wire_segments $net]
  }
  set pins [pin_boxes $net]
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
  puts $report [format "%-44s %-40s %5d %9.1f %9.1f %9.1f %9.1f %7s %7s %-16s %7s %7s %s" [$net getName] $driver $loads \
    [dict get $length Metal4] [dict get $length Metal5] [dict get $length other] [dict get $length access] {*}$widths \
    $rule_text {*}$spacings $verdict]
}
puts $report ""
puts $report [format "%d trunk nets, %d with a violation. Wire on Metal4 %.1f um, on Metal5 %.1f um, on other layers %.1f um,\
  at pins %.1f um." $checked $failed [dict get $totals Metal4] [dict get $totals Metal5] [dict get $totals other] \
  [dict get $totals access]]
close $report

# table
puts ""
puts "clock trunk [$block getName], report $::env(CHECK_REPORT)"
puts [format "%-12s %9s" layer "length um"]
foreach key {Metal4 Metal5 other access} {
  puts [format "%-12s %9.1f" $key [dict get $totals $key]]
}
foreach {name fault} [lrange $failing 0 19] {
  puts "violation  $name: $fault"
}
puts [format "%d trunk nets, %d with a violation: %s" $checked $failed [expr {$failed ? "FAIL" : "pass"}]]
exit [expr {$failed > 0}]
