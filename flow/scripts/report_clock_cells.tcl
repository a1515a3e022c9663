proc need_file {path what} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "$what is missing or empty: '$path'"
  }
  return $path
}

# layout and the cells of one corner
foreach name {CLOCK_CELLS_ODB CLOCK_CELLS_LIBS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db [need_file $::env(CLOCK_CELLS_ODB) "routed database"]
foreach library $::env(CLOCK_CELLS_LIBS) {
  read_liberty [need_file $library "Liberty file"]
}
set block [ord::get_db_block]
set top [$block getName]

proc liberty_cell {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell eq ""} {
    error "$master_name has no Liberty cell"
  }
  return $cell
}

proc cell_area {master_name} {
  global areas
  if {![info exists areas($master_name)]} {
    set area [get_property [liberty_cell $master_name] area]
    if {![string is double -strict $area] || $area <= 0} {
      error "$master_name has no Liberty area"
    }
    set areas($master_name) $area
  }
  return $areas($master_name)
}

# register clock pins of a master, from its Liberty cell
proc clock_pins {master_name} {
  global clock_pins_of
  if {![info exists clock_pins_of($master_name)]} {
    set names {}
    foreach pin [get_lib_pins -of_objects [liberty_cell $master_name]] {
      if {[get_property $pin is_register_clock]} {
        lappend names [get_property $pin name]
      }
    }
    set clock_pins_of($master_name) $names
  }
  return $clock_pins_of($master_name)
}

# groups of the clock network
# Names are tried for pads first, because the top's balancing step names the pads ahead of a trunk or hub root
# after that root (clk_trunk_pad0).
set trunk_patterns {clk_trunk* clk_hub*}
set pad_patterns {clkbal_* *_pad[0-9]*}
set gate_pattern sg13g2_*lgcp_*
set groups {trunk buffers gates padding other}
set group_titles {
  trunk "channel trunk and hub branch"
  buffers "tree buffers"
  gates "clock gates"
  padding "padding of the balancing step"
  other "other cells"
}

proc group_of {inst} {
  global trunk_patterns pad_patterns gate_pattern
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  foreach pattern $pad_patterns {
    if {[string match $pattern $name]} {
      return padding
    }
  }
  foreach pattern $trunk_patterns {
    if {[string match $pattern $name]} {
      return trunk
    }
  }
  if {[string match $gate_pattern $master_name]} {
    return gates
  }
  set cell [liberty_cell $master_name]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffers
  }
  return other
}

# clock network of one port
# The walk goes forward net by net, one cell level at a time, so each sink gets the number of cells ahead of it.
# It stops at register and SRAM clock pins and at a partition's clock pin, and goes on through a clock gate's
# GCLK and every output of any other cell. Clock nets are remembered across ports for the constant check.
proc trace_clock {port_name} {
  global block gate_pattern clock_nets
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $port_name on $::top"
  }
  set cells {}
  set depths {register {} sram {} partition {}}
  set stray {}
  set nets [list [$port getNet]]
  set depth 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set clock_nets($net) 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend stray "port [$bterm getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        set clocked [expr {$pin_name in [clock_pins $master_name]}]
        if {[$master isBlock]} {
          set kind [expr {[string match RM_IHPSG13_* $master_name] ? "sram" : "partition"}]
          if {!$clocked} {
            lappend stray "[$inst getName]/$pin_name"
          } else {
            dict lappend depths $kind $depth
          }
          continue
        }
        if {[string match $gate_pattern $master_name]} {
          if {$pin_name ne "CLK"} {
            lappend stray "[$inst getName]/$pin_name"
            continue
          }
          set outputs [list [$inst findITerm GCLK]]
          if {[lindex $outputs 0] eq "NULL"} {
            error "clock gate [$inst getName] ($master_name) has no GCLK pin"
          }
        } elseif {[$master isSequential]} {
          if {!$clocked} {
            lappend stray "[$inst getName]/$pin_name"
          } else {
            dict lappend depths register $depth
          }
          continue
        } else {
          set outputs {}
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT"} {
              lappend outputs $output
            }
          }
        }
        if {[dict exists $cells $inst]} {
          continue
        }
        dict set cells $inst [group_of $inst]
        foreach output $outputs {
          set output_net [$output getNet]
          if {$output_net ne "NULL" && ![info exists clock_nets($output_net)]} {
            lappend next $output_net
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return [list $cells $depths $stray]
}

# standard-cell area of the level
# Fill and decap (CORE SPACER in the LEF) and tap or end cells are left out.
set level_area 0.0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    dict incr excluded [$master getName]
    continue
  }
  set level_area [expr {$level_area + [cell_area [$master getName]]}]
}
if {$level_area <= 0} {
  error "no standard cell in $top"
}
puts [format "clock cells of %s, standard-cell area %.0f um2" $top $level_area]
if {[dict size $excluded]} {
  puts "  left out: [join [lmap {name count} [lsort -stride 2 $excluded] {format "%s %d" $name $count}] {, }]"
} else {
  puts "  left out: none"
}
puts "  trunk and hub names: $trunk_patterns, pad names: $pad_patterns, clock gates: $gate_pattern"

# clock ports of each level
set level_clocks {pcc_bank {clk ring_clk} pcc_engine {clk}}
if {![dict exists $level_clocks $top]} {
  error "no clock ports known for $top"
}

foreach port_name [dict get $level_clocks $top] {
  lassign [trace_clock $port_name] cells depths stray
  puts ""
  puts "clock port $port_name: [dict size $cells] cells"

  # cells by group and master
  set area 0.0
  foreach group $groups {
    set masters {}
    dict for {inst cell_group} $cells {
      if {$cell_group eq $group} {
        dict incr masters [[$inst getMaster] getName]
      }
    }
    set total 0
    set parts {}
    foreach {master_name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
      incr total $count
      lappend parts "$master_name $count"
      set area [expr {$area + $count * [cell_area $master_name]}]
    }
    if {$total == 0} {
      puts [format "  %-31s none" [dict get $group_titles $group]]
    } else {
      puts [format "  %-31s %5d: %s" [dict get $group_titles $group] $total [join $parts {, }]]
    }
  }
  puts [format "  %-31s %.0f um2, %.1f%% of the standard-cell area" "area" $area [expr {100.0 * $area / $level_area}]]

  # cells ahead of each kind of clock pin
  if {![llength [dict get $depths register]]} {
    error "clock port $port_name reaches no register clock pin"
  }
  foreach {kind title} {register "register clock pins" sram "SRAM clock pins" partition "partition clock pins"} {
    set found [lsort -integer [dict get $depths $kind]]
    if {![llength $found]} {
      puts [format "  %-31s none" $title]
    } else {
      puts [format "  %-31s %5d, %d to %d cells from the port" $title [llength $found] [lindex $found 0] [lindex $found end]]
    }
  }
  if {[llength $stray]} {
    puts "  other pins on the clock network: [llength $stray], [join [lrange $stray 0 9] {, }]"
  }
}

# register and SRAM clock pins on no clock net
set checked {}
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set master_name [$master getName]
  set kind register
  if {[$master isBlock]} {
    set kind [expr {[string match RM_IHPSG13_* $master_name] ? "SRAM" : "partition"}]
  }
  foreach pin_name [clock_pins $master_name] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin_name in the database"
    }
    dict incr checked $kind
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists clock_nets($net)]} {
      continue
    }
    set source undriven
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {[$net getSigType] in {POWER GROUND}} {
        set source supply
      } elseif {$driver ne "NULL"} {
        set source [expr {[string match *tie* [[[$driver getInst] getMaster] getName]] ? "tie cell" : "logic"}]
      } elseif {[llength [$net getBTerms]]} {
        set source "port [[lindex [$net getBTerms] 0] getName]"
      }
    }
    dict incr held "$kind pins from $source"
  }
}
if {![dict size $checked]} {
  error "no register clock pin in $top"
}
set pin_count [tcl::mathop::+ {*}[dict values $checked]]
set counted [join [lmap {kind count} $checked {format "%d %s" $count $kind}] {, }]
puts ""
if {![dict size $held]} {
  puts "clock pins on no clock net: none of $pin_count ($counted)"
} else {
  puts "clock pins on no clock net, of $pin_count ($counted): [join [lmap {kind count} $held {format "%d %s" $count $kind}] {, }]"
}
