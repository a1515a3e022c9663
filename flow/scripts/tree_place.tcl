# place_clock_buffers puts the tree builder's buffers along the tree, from the leaves up.
# The tree builder drops some buffers on an SRAM stack or a partition, and legalisation then moves them to its far
# side, up to 700 um from their sinks. Moving each buffer to the middle of its loads one by one, in the order of
# the netlist, left a buffer on the partition's second level 540 um from its only load after that load had
# moved, and 0.725 ns of slew at its input at the slow corner (release 1.0, flat clock slew).
# Here a branching buffer (two loads or more, or loads that are not tree buffers) more than 100 um from the
# middle of its loads goes there, the deepest first, and a chain of single-load repeaters counts at its far end.
# Each chain then stands at even steps on the line from its driver to that end. With skip_blocks, loads on
# blocks (SRAMs, partitions) are left out of the middle, since their clock pins are taken from a leaf of their
# own. Returns the number of buffers moved.

proc tree_buffer_loads {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_clock_buffers {block skip_blocks} {
  set dbu [$block getDbUnitsPerMicron]
  set tree {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]] && [llength [tree_buffer_loads $inst]]} {
      dict set tree [$inst getName] $inst
    }
  }

  # single-load repeaters and the buffer at the far end of each chain
  set single {}
  foreach {name inst} $tree {
    set loads [tree_buffer_loads $inst]
    set load_name [[[lindex $loads 0] getInst] getName]
    if {[llength $loads] == 1 && [dict exists $tree $load_name]} {
      dict set single $name $load_name
    }
  }
  set far {}
  foreach name [dict keys $tree] {
    set end $name
    set seen 0
    while {[dict exists $single $end] && $seen < 1000} {
      set end [dict get $single $end]
      incr seen
    }
    dict set far $name $end
  }

  # height above the leaves, so that loads settle before their drivers
  set height {}
  set changed 1
  foreach name [dict keys $tree] {
    dict set height $name 0
  }
  for {set pass 0} {$changed && $pass < 64} {incr pass} {
    set changed 0
    foreach {name inst} $tree {
      set h 0
      foreach iterm [tree_buffer_loads $inst] {
        set load_name [[$iterm getInst] getName]
        if {[dict exists $tree $load_name]} {
          set h [expr {max($h, [dict get $height $load_name] + 1)}]
        }
      }
      if {$h != [dict get $height $name]} {
        dict set height $name $h
        set changed 1
      }
    }
  }
  set order [lsort -integer -stride 2 -index 1 $height]

  set moved 0
  foreach {name h} $order {
    if {[dict exists $single $name]} {
      continue
    }
    set inst [dict get $tree $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [tree_buffer_loads $inst] {
      set load [$iterm getInst]
      if {$skip_blocks && [[$load getMaster] isBlock]} {
        continue
      }
      if {[dict exists $single [$load getName]]} {
        set load [dict get $tree [dict get $far [$load getName]]]
      }
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$count} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > 100 * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }

  # chains of repeaters on the line from their driver to their far end
  foreach name [dict keys $single] {
    set inst [dict get $tree $name]
    set input_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [dict exists $single [$driver getName]]} {
      continue
    }
    if {$driver ne ""} {
      lassign [$driver getLocation] from_x from_y
    } else {
      set bterms [$input_net getBTerms]
      if {![llength $bterms]} {
        continue
      }
      lassign [[lindex $bterms 0] getFirstPinLocation] found from_x from_y
      if {!$found} {
        continue
      }
    }
    set chain [list $inst]
    set next $name
    while {[dict exists $single $next] && [dict exists $single [dict get $single $next]]} {
      set next [dict get $single $next]
      lappend chain [dict get $tree $next]
    }
    lassign [[dict get $tree [dict get $far $name]] getLocation] to_x to_y
    set steps [expr {[llength $chain] + 1}]
    set k 1
    foreach repeater $chain {
      set x [expr {$from_x + ($to_x - $from_x) * $k / $steps}]
      set y [expr {$from_y + ($to_y - $from_y) * $k / $steps}]
      lassign [$repeater getLocation] old_x old_y
      if {abs($old_x - $x) + abs($old_y - $y) > 20 * $dbu} {
        $repeater setLocation $x $y
        incr moved
      }
      incr k
    }
  }

  # dummy loads beside their driver
  # The tree builder puts a dummy load where its driver first stood. Left there after the driver had moved,
  # clkload4 of the partition stood 424 um from the rest of its net, and its wire gave 0.431 ns of slew at
  # its input at the slow corner (release 1.8, flat clock slew).
  foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]] || [llength [tree_buffer_loads $inst]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
