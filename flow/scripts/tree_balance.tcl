# balance_tree brings every register clock pin to within BALANCE_TOLERANCE of a target arrival at the slow
# corner, and then every SRAM clock pin to BALANCE_SRAM_LEAD ahead of the earliest register that takes its read
# data, by delay cells in front of the early branches. The tree builder balances gated against free branches coarsely, and left the partition's
# register clock pins spread over 0.51 to 0.93 ns at the slow corner (run p13 and trials on its placement).
# Only the early side is padded, so the latest arrival, and with it the insertion delay, stays as built.

# delay cells and their delay at the slow corner into one clock input, longest first
set ::pad_cells {
  {sg13g2_dlygate4sd3_1 0.65}
  {sg13g2_dlygate4sd2_1 0.38}
  {sg13g2_dlygate4sd1_1 0.29}
  {sg13g2_buf_1 0.15}
}
set ::pad_count 0

proc clock_role {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* $master]} {
    return partition
  }
  if {[string match sg13g2_slgcp_* $master]} {
    return gate
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || \
      [string match sg13g2_dlygate* $master]} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return load
    }
    return repeater
  }
  return sink
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_arrival {iterm} {
  set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}

# clock pins of registers and SRAMs on a net itself
proc direct_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [clock_role [$iterm getInst]] eq "sink"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# clock pins below a net through repeaters; empty when a further clock gate lies below
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch [clock_role $inst] {
      sink {
        lappend sinks $iterm
      }
      repeater {
        set below [branch_sinks [[$inst getFirstOutput] getNet]]
        if {$below eq "gate"} {
          return gate
        }
        lappend sinks {*}$below
      }
      gate {
        return gate
      }
    }
  }
  return $sinks
}

# nets of one clock, from its root net down through repeaters and gates
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_role $inst] in {repeater gate}} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $nets
}

proc latest_arrival {iterms} {
  set late ""
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival ne "" && ($late eq "" || $arrival > $late)} {
      set late $arrival
    }
  }
  return $late
}

proc is_sram_pin {iterm} {
  return [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
}

proc new_pad {cell x y input_net} {
  set block [ord::get_db_block]
  set name clkbal_$::pad_count
  incr ::pad_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $input_net
  [$pad findITerm X] connect $net
  [$pad findITerm VDD] connect [$block findNet VDD]
  [$pad findITerm VSS] connect [$block findNet VSS]
  return $net
}

# delay cells for a lag, the longest that does not overshoot first
proc pad_chain {lag x y input_net} {
  set net $input_net
  set cells {}
  while {$lag > 0.075} {
    foreach entry $::pad_cells {
      lassign $entry cell delay
      if {$delay <= $lag + 0.02} {
        break
      }
    }
    set net [new_pad $cell $x $y $net]
    lappend cells $cell
    set lag [expr {$lag - $delay}]
  }
  return [list $net $cells]
}

# pads in front of an input pin
proc pad_input {iterm lag} {
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  lassign [pad_chain $lag $x $y $net] pad_net cells
  $iterm connect $pad_net
  return $cells
}

# clock pins cut into groups of at most 400 um, half the perimeter of their box, at the widest gap along the
# longer side
proc sink_groups {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= 400 * $dbu} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [sink_groups $first] [sink_groups $second]]
}

proc sinks_middle {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# the direct sinks of a net moved behind pads and a buffer of their own
# The pads stand at the middle of the clock pins themselves: an SRAM's origin lies up to 400 um from its clock
# pins, and a pad buffer put there gave u_loopstate's A_CLK 0.623 ns of slew at the slow corner (release 1.0).
# Sinks spread wider than 400 um get a buffer for each group: one buffer for five hub registers over 567 um gave
# 158 ps of slew at a register clock pin at the typical corner (release 1.2). Each group also gets its own pads,
# at its own middle, so that the net's buffer drives the wire to the groups: shared pads at the middle of two
# registers 617 um apart left one sg13g2_dlygate4sd2_1 driving both groups' buffers, 0.527 ns of slew at the slow
# corner (release 1.4, clkbal_796).
proc pad_sinks {sinks lag buffer_delay} {
  set net [[lindex $sinks 0] getNet]
  set cells {}
  foreach group [sink_groups $sinks] {
    lassign [sinks_middle $group] group_x group_y
    lassign [pad_chain [expr {$lag - $buffer_delay}] $group_x $group_y $net] pad_net chain
    set leaf_net [new_pad sg13g2_buf_4 $group_x $group_y $pad_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend cells {*}$chain sg13g2_buf_4
  }
  return $cells
}

# SRAM clock groups whose arrival lies more than a threshold ahead of their target: the earliest register that
# takes their read data, less BALANCE_SRAM_LEAD
proc sram_lags {root_net threshold} {
  set moves {}
  foreach net [clock_nets_below $root_net] {
    set srams {}
    foreach iterm [direct_sinks $net] {
      if {[is_sram_pin $iterm]} {
        lappend srams $iterm
      }
    }
    if {![llength $srams]} {
      continue
    }
    set sram_target ""
    foreach iterm $srams {
      set sram [get_cells [[$iterm getInst] getName]]
      set readers [get_fanout -from [get_pins -of_objects $sram -filter "direction==output"] -endpoints_only \
        -only_cells -flat]
      foreach pin [get_pins -quiet -of_objects $readers -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && ($sram_target eq "" || $arrival < $sram_target)} {
          set sram_target $arrival
        }
      }
    }
    if {$sram_target eq ""} {
      continue
    }
    set sram_target [expr {$sram_target - $::env(BALANCE_SRAM_LEAD)}]
    set late [latest_arrival $srams]
    if {$late ne "" && $sram_target - $late > $threshold} {
      lappend moves [list $srams [expr {$sram_target - $late}]]
    }
  }
  return $moves
}

proc balance_tree {root_net target} {
  set block [ord::get_db_block]
  set tolerance $::env(BALANCE_TOLERANCE)
  set first $::pad_count

  # gated branches whole, at the gate's clock input
  set padded 0
  set gates {}
  foreach net [clock_nets_below $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [clock_role [$iterm getInst]] eq "gate"} {
        lappend gates [$iterm getInst]
      }
    }
  }
  foreach inst $gates {
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set sinks [branch_sinks $output_net]
    if {$sinks eq "gate" || ![llength $sinks]} {
      continue
    }
    set late [latest_arrival $sinks]
    if {$late ne "" && $target - $late > $tolerance} {
      pad_input [$inst findITerm CLK] [expr {$target - $late}]
      incr padded
    }
  }
  estimate_parasitics -placement
  puts "clock balance: $padded gated branches padded"

  # leaf nets, the direct register sinks of each behind a buffer of their own
  # A leaf buffer of sg13g2_buf_4 adds about 0.12 ns at the slow corner, so only lags above that are taken.
  for {set round 1} {$round <= 2} {incr round} {
    set moves {}
    foreach net [clock_nets_below $root_net] {
      set registers {}
      foreach iterm [direct_sinks $net] {
        if {![is_sram_pin $iterm]} {
          lappend registers $iterm
        }
      }
      if {![llength $registers]} {
        continue
      }
      set late [latest_arrival $registers]
      if {$late ne "" && $target - $late > max($tolerance, 0.12)} {
        lappend moves [list $registers [expr {$target - $late}]]
      }
    }
    foreach move $moves {
      lassign $move group lag
      pad_sinks $group $lag 0.12
    }
    estimate_parasitics -placement
    puts "clock balance: round $round, [llength $moves] leaf groups padded"
  }

  # SRAM clocks ahead of their read registers
  # Each SRAM's target is the earliest register that takes its read data, less the lead, as the registers now
  # stand. An SRAM already later than that keeps its place.
  set moves [sram_lags $root_net [expr {max($tolerance, 0.12)}]]
  foreach move $moves {
    lassign $move group lag
    pad_sinks $group $lag 0.12
  }
  estimate_parasitics -placement
  puts "clock balance: [llength $moves] SRAM clock groups padded"

  # SRAM clocks topped up
  # The table overstates a chain's delay on the light load of one leaf buffer, and one round left u_rxbuf0
  # 0.26 ns ahead of its read registers for a lead of 0.1 (release 1.8, flat clock arrivals at the slow
  # corner). A second round on the padded arrivals delays the buffer that drives the SRAMs alone.
  set topped 0
  foreach move [sram_lags $root_net 0.075] {
    lassign $move group lag
    set net [[lindex $group 0] getNet]
    set alone 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT" && ![is_sram_pin $iterm]} {
        set alone 0
      }
    }
    if {$alone && $driver ne "" && [clock_role $driver] eq "repeater"} {
      pad_input [$driver findITerm A] $lag
      incr topped
    }
  }
  estimate_parasitics -placement
  puts "clock balance: $topped SRAM clock groups topped up"
  foreach move [sram_lags $root_net -1e9] {
    lassign $move group lag
    puts [format "clock balance: %s %.3f ns ahead of its target" [[[lindex $group 0] getInst] getName] $lag]
  }
  puts "clock balance: [expr {$::pad_count - $first}] cells for a target of [format %.3f $target] ns"
}

# latest register clock pin of a clock, SRAMs aside
proc latest_register_arrival {root_net} {
  set registers {}
  foreach net [clock_nets_below $root_net] {
    foreach iterm [direct_sinks $net] {
      if {![is_sram_pin $iterm]} {
        lappend registers $iterm
      }
    }
  }
  return [latest_arrival $registers]
}
