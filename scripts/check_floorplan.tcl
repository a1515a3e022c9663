set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)

# a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc note {text} {
  puts "ok    $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc grow {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc clip {rect frame} {
  lassign $rect x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set x0 [expr {max($x0, $fx0)}]
  set y0 [expr {max($y0, $fy0)}]
  set x1 [expr {min($x1, $fx1)}]
  set y1 [expr {min($y1, $fy1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc overlaps {a b} {
  return [expr {[llength [clip $a $b]] > 0}]
}

# area of a union of rectangles, on the grid of their edges
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.003}]
}

proc on_grid {value origin step} {
  set steps [expr {($value - $origin) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

# targets of the specification, and the placement of the partition in the top
set halo 10.0
set partition_gap 15.0
set channel_height 30.0
set reference_band 50.0
if {$level eq "pcc_engine"} {
  set utilization_target 52.0
  set chains_expected 4
  set partition_chains 0
  set macro_plan {
    {*u_coef_odd[./]u_macro} R0
    {*u_coef_even[./]u_macro} MX
    {*u_window[./]u_macro} R0
  }
  set pin_plan {
    dist_in_* west coll_out_* west dist_out_* east coll_in_* east
    clk south rst_n south test_mode south scan_en south scan_in* south scan_out* south
  }
} elseif {$level eq "pcc_bank"} {
  set utilization_target 54.0
  set chains_expected 2
  set partition_chains 16
  set macro_plan {
    {*u_rxbuf0[./]u_macro} R0
    {*u_rxbuf1[./]u_macro} MX
    {*u_loopstate[./]u_macro} MX
    u_engine0 R0 u_engine1 R0 u_engine2 R0 u_engine3 R0
  }
  set pin_plan {
    rx_* west res_* north ref_* south ring_in_* east ring_out_* east
    clk south rst_n south ring_clk south ring_rst_n south test_mode south scan_en south scan_in* south
    scan_out* south
  }
} else {
  error "unknown level $level"
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_llx die_lly die_urx die_ury
lassign $core core_llx core_lly core_urx core_ury
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]

# outline against the die area goal of the locked limits
set limits_file signoff/$level.limits.toml
set area_goal ""
if {![file readable $limits_file]} {
  miss "no limits file $limits_file"
} else {
  set limits [open $limits_file]
  set lines [split [read $limits] \n]
  close $limits
  lappend lines {[end]}
  set table ""
  set figure ""
  set maximum ""
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      if {$table eq {[[goal]]} && $figure eq "die_area_um2"} {
        set area_goal [string map {_ ""} $maximum]
      }
      set table [string trim $line]
      set figure ""
      set maximum ""
      continue
    }
    regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure
    regexp {^\s*max\s*=\s*([^#\s]+)} $line -> maximum
  }
  if {![string is double -strict $area_goal]} {
    miss "no die_area_um2 goal with a max in $limits_file"
    set area_goal ""
  }
}
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set die_area [expr {$die_width * $die_height}]
if {$area_goal ne ""} {
  set text [format "die area %.0f um2 (%.2f x %.2f um), goal %.0f um2" $die_area $die_width $die_height $area_goal]
  if {$die_area > $area_goal} {
    miss $text
  } else {
    note $text
  }
}
if {$level eq "pcc_bank"} {
  set aspect [expr {$die_width / $die_height}]
  set text [format "aspect ratio %.2f:1, the plan has 4.75 to 5.25" $aspect]
  if {$aspect < 4.75 || $aspect > 5.25} {
    miss $text
  } else {
    note $text
  }
}

# macros: presence, orientation, status, grid and keep-outs
set macros {}
foreach {pattern orient} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "macro $pattern: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  dict set macros $pattern $inst
  set box [box_um [$inst getBBox]]
  if {[$inst getOrient] ne $orient} {
    miss "macro $name is [$inst getOrient], the plan has $orient"
  } else {
    note "macro $name in $orient at [lrange $box 0 1]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![on_grid [lindex $box 0] $core_llx $site_width] || ![on_grid [lindex $box 1] $core_lly $row_height]} {
    miss "macro $name at [lrange $box 0 1] is off the placement grid"
  }
  if {[clip $box $core] ne $box} {
    miss "macro $name lies outside the core"
  }
}
set macro_boxes {}
dict for {pattern inst} $macros {
  lappend macro_boxes [$inst getName] [box_um [$inst getBBox]]
}
foreach {name_a box_a} $macro_boxes {
  foreach {name_b box_b} $macro_boxes {
    if {$name_a ne $name_b && [overlaps [grow $box_a $halo] $box_b]} {
      miss "macro $name_b lies within the $halo um keep-out of $name_a"
    }
  }
}

# standard cells and rows against the keep-outs
set cell_area 0.0
set cell_count 0
set intruders 0
set sram_keepouts {}
foreach {name box} $macro_boxes {
  if {[string match *u_macro $name]} {
    lappend sram_keepouts [grow $box $halo]
  }
}
# Antenna diodes and tap cells of the routed database are kept out of the cell area like fill and decaps,
# so a placed and a routed database are judged alike. They are still held to the keep-outs.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  if {[$master getType] ni {CORE_ANTENNACELL CORE_WELLTAP} && ![string match sg13g2_antenna* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
  foreach {name macro_box} $macro_boxes {
    if {[overlaps [grow $macro_box $halo] $box]} {
      incr intruders
      if {$intruders <= 5} {
        miss "cell [$inst getName] lies within the keep-out of $name"
      }
      break
    }
  }
}
if {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells lie within keep-outs"
} elseif {$intruders == 0} {
  note "no cell within $halo um of a macro"
}
set row_intrusions 0
foreach row [$block getRows] {
  foreach keepout $sram_keepouts {
    if {[overlaps $keepout [box_um [$row getBBox]]]} {
      incr row_intrusions
    }
  }
}
if {$row_intrusions > 0} {
  miss "$row_intrusions rows reach into memory keep-outs"
}

# utilization: cell area over the core less macros, their keep-outs and the plain channels
set excluded {}
foreach {name box} $macro_boxes {
  set keepout [clip [grow $box $halo] $core]
  if {$keepout ne ""} {
    lappend excluded $keepout
  }
}
if {$level eq "pcc_bank" && [dict exists $macros u_engine0]} {
  # east of the hub lie only partitions, the gaps between them and the south channel
  set engine0 [box_um [[dict get $macros u_engine0] getBBox]]
  set engine1 [box_um [[dict get $macros u_engine1] getBBox]]
  set hub_east [expr {2 * [lindex $engine0 0] - [lindex $engine1 0] + [lindex $engine0 2] - [lindex $engine0 0]}]
  lappend excluded [list $hub_east $core_lly $core_urx $core_ury]
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set free_area [expr {$core_area - [union_area $excluded]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set text [format "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2), target %.0f%%" \
  $utilization $cell_count $cell_area $free_area $utilization_target]
if {$utilization > $utilization_target} {
  miss $text
} else {
  note $text
}

# floorplan of each level
if {$level eq "pcc_engine" && [dict size $macros] == 3} {
  set odd [box_um [[dict get $macros {*u_coef_odd[./]u_macro}] getBBox]]
  set even [box_um [[dict get $macros {*u_coef_even[./]u_macro}] getBBox]]
  set window [box_um [[dict get $macros {*u_window[./]u_macro}] getBBox]]
  foreach {name box} [list u_coef_odd $odd u_coef_even $even u_window $window] {
    if {![near [lindex $box 0] $core_llx]} {
      miss "$name does not stand against the west edge of the core"
    }
  }
  if {!([lindex $window 3] < [lindex $even 1] && [lindex $even 3] < [lindex $odd 1])} {
    miss "memories are not stacked u_window, u_coef_even, u_coef_odd from south to north"
  } else {
    note "u_coef_odd and u_coef_even face each other across a band of\
      [format %.1f [expr {[lindex $odd 1] - [lindex $even 3]}]] um"
  }
  set east_column [expr {$core_urx - [lindex $odd 2] - $halo}]
  if {$east_column < 250.0} {
    miss [format "the logic column east of the memories is %.1f um wide" $east_column]
  } else {
    note [format "logic column east of the memories %.1f um wide" $east_column]
  }
}
if {$level eq "pcc_bank" && [dict size $macros] == 7} {
  set previous ""
  set channel_top [lindex [box_um [[dict get $macros u_engine0] getBBox]] 1]
  if {$channel_top - $die_lly > $channel_height} {
    miss [format "the channel under the partitions is %.2f um high" [expr {$channel_top - $die_lly}]]
  } else {
    note [format "channel under the partitions %.2f um high" [expr {$channel_top - $die_lly}]]
  }
  set channel_kept 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= $hub_east + $site_width && $x1 >= $core_urx - $site_width && $y0 <= $core_lly + 0.01
        && $y1 >= $channel_top - 0.01} {
      set channel_kept 1
    }
  }
  if {!$channel_kept} {
    miss "no placement blockage keeps the logic out of the channel"
  }
  for {set e 0} {$e < 4} {incr e} {
    set box [box_um [[dict get $macros u_engine$e] getBBox]]
    if {![near [lindex $box 1] $channel_top]} {
      miss "u_engine$e is not in line with u_engine0"
    }
    if {$previous ne ""} {
      set gap [expr {[lindex $box 0] - [lindex $previous 2]}]
      if {$gap > $partition_gap || $gap < $partition_gap - $site_width} {
        miss [format "gap of %.2f um west of u_engine%d" $gap $e]
      }
    }
    set previous $box
  }
  set rxbuf0 [box_um [[dict get $macros {*u_rxbuf0[./]u_macro}] getBBox]]
  set rxbuf1 [box_um [[dict get $macros {*u_rxbuf1[./]u_macro}] getBBox]]
  set loopstate [box_um [[dict get $macros {*u_loopstate[./]u_macro}] getBBox]]
  if {!([lindex $loopstate 3] < [lindex $rxbuf1 1] && [lindex $rxbuf1 3] < [lindex $rxbuf0 1])} {
    miss "hub memories are not stacked u_loopstate, u_rxbuf1, u_rxbuf0 from south to north"
  }
  if {[lindex $loopstate 1] - $core_lly > $reference_band} {
    miss "u_loopstate is not at the south edge of the hub"
  }
  foreach {name box} [list u_rxbuf0 $rxbuf0 u_rxbuf1 $rxbuf1 u_loopstate $loopstate] {
    if {[lindex $box 2] > $hub_east} {
      miss "$name reaches east of the hub"
    }
  }
}

# pins: side, layer and mirrored heights
proc pin_side {box} {
  global die_llx die_lly die_urx die_ury
  lassign $box x0 y0 x1 y1
  if {[near $x0 $die_llx]} { return west }
  if {[near $x1 $die_urx]} { return east }
  if {[near $y0 $die_lly]} { return south }
  if {[near $y1 $die_ury]} { return north }
  return inside
}

set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set pin_center {}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "port $name is not placed"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set box [box_um $pin_box]
  dict set pin_center $name [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
    [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  if {[[$pin_box getTechLayer] getRoutingLevel] > $top_signal_level} {
    miss "port $name is on [[$pin_box getTechLayer] getName], above Metal5"
  }
  set expected ""
  foreach {pattern side} $pin_plan {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $box]
  if {$expected eq ""} {
    miss "port $name has no side in the plan"
  } elseif {$side ne $expected} {
    incr wrong_side
    miss "port $name is on the $side edge, the plan has $expected"
  }
}
if {$wrong_side == 0} {
  note "every port on its side"
}
if {$level eq "pcc_engine"} {
  set unmatched 0
  dict for {name center} $pin_center {
    if {[regexp {^(dist_in_|coll_out_)(.*)$} $name -> prefix rest]} {
      set partner [expr {$prefix eq "dist_in_" ? "dist_out_$rest" : "coll_in_$rest"}]
      if {![dict exists $pin_center $partner]
          || ![near [lindex $center 1] [lindex [dict get $pin_center $partner] 1]]} {
        incr unmatched
        if {$unmatched <= 5} {
          miss "port $name and $partner are not at one height"
        }
      }
    }
  }
  if {$unmatched == 0} {
    note "every link port leaves east at the height at which it enters west"
  }
  set clock_x [lindex [dict get $pin_center clk] 0]
  if {abs($clock_x - ($die_llx + $die_urx) / 2) > 1.0} {
    miss [format "clk at x = %.2f um is not at the middle of the south edge" $clock_x]
  }
}
if {$level eq "pcc_bank" && [dict exists $macros u_engine2]} {
  set clock_x [lindex [dict get $pin_center clk] 0]
  set engine1 [box_um [[dict get $macros u_engine1] getBBox]]
  set engine2 [box_um [[dict get $macros u_engine2] getBBox]]
  if {$clock_x < [lindex $engine1 2] || $clock_x > [lindex $engine2 0]} {
    miss [format "clk at x = %.2f um is not between u_engine1 and u_engine2" $clock_x]
  }
}

# routing layers
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_signal_level} {
  miss "signals may be routed up to [[$tech findRoutingLayer $max_level] getName]"
} else {
  note "signals routed on Metal1 to [[$tech findRoutingLayer $max_level] getName]"
}
# dbWire has no shape list in Tcl, so the wire is decoded path by path
set decoder [odb::dbWireDecoder]
set routed_nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
      incr high_nets
      if {$high_nets <= 5} {
        miss "net [$net getName] has a wire on [$layer getName]"
      }
      break
    }
  }
}
if {$high_nets > 5} {
  miss "[expr {$high_nets - 5}] more nets have wires above Metal5"
} elseif {$high_nets == 0 && $routed_nets > 0} {
  note "$routed_nets routed signal nets, none above Metal5"
}

# scan chains: from each scan_in port through scan flops (SCD to Q) to a scan_out port
# The search from a net passes through buffers and hold buffers, which repair may have put on a chain, and
# through lockup latches. It returns the next scan flop or the scan_out port that the net reaches.
# Chain 17 runs from the hub to the ring port registers east of u_engine3 and back, 5.1 and 5.8 mm, and repair
# buffers such a wire about every 450 um, so those two hops carry 12 and 13 buffers (trials t22 and t26). A hop
# across the whole outline, about 8 mm, would carry about 18, so the search follows up to 24.
set ::scan_reach 24
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      return [list partition [[$iterm getInst] findITerm "scan_out\[$chain\]"]]
    }
  }
  if {$depth >= $::scan_reach} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output ""
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set output [[$iterm getInst] findITerm X]
    } elseif {[string match sg13g2_dll* $master] && $pin eq "D"} {
      set output [[$iterm getInst] findITerm Q]
    }
    if {$output ne ""} {
      if {[$output getNet] ne "NULL"} {
        set found [scan_next [$output getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL"} {
    incr scan_flops
    if {[$scan_in getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  note "$scan_flops scan flops, chains not stitched yet"
} else {
  set chains 0
  set crossings 0
  set chained 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set through ""
    while {1} {
      set next [scan_next $net 0]
      if {$next eq ""} {
        miss "chain from [$bterm getName] breaks after $length flops"
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        if {$through eq ""} {
          incr chains
          note "chain [$bterm getName] to [$object getName], $length flops"
        } else {
          incr crossings
        }
        break
      }
      if {$kind eq "partition"} {
        set through [[$object getInst] getName]
        set net [$object getNet]
        if {$net eq "NULL"} {
          miss "chain from [$bterm getName] ends in $through"
          break
        }
        continue
      }
      incr length
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        miss "chain from [$bterm getName] breaks after $length flops"
        break
      }
    }
    incr chained $length
  }
  if {$chains != $chains_expected} {
    miss "$chains scan chains, the plan has $chains_expected"
  }
  if {$crossings != $partition_chains} {
    miss "$crossings chains run through the partitions, the plan has $partition_chains"
  } elseif {$partition_chains > 0} {
    note "$crossings chains run from their ports through the partitions and back"
  }
  if {$chained != $scan_flops} {
    miss "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
}

puts "check_floorplan $level: $misses misses"
exit [expr {min($misses, 125)}]
