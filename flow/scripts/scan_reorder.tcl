# scan chains in clock-tree order
# The chains are stitched by location before the tree exists, so four links in five join flops on
# different leaf nets of the tree, and hold repair then put over 600 delay cells on scan data inputs in
# each partition (run e3). Once the tree is built, each chain keeps its flops and its ports, and its flops are
# put in the order in which a walk of the tree from the clock port meets them. Neighbours in a chain then
# share their leaf buffer, or at least most of their clock path.

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# flops of the clock tree below a net, in the order of a walk that takes the nearest branch first
proc scan_tree_order {net x y} {
  set order {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  while {[llength $loads]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $loads]} {incr i} {
      lassign [[lindex $loads $i] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    lassign [$inst getLocation] x y
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend order $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} [[$inst getMaster] getName]]} {
      set output [scan_output_net $inst]
      if {$output ne "NULL"} {
        lappend order {*}[scan_tree_order $output $x $y]
      }
    }
  }
  return $order
}

proc reorder_scan_chains {clock_net} {
  set block [ord::get_db_block]
  set chain_numbers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} {
      lappend chain_numbers $number
    }
  }
  set rank [dict create]
  lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found x y
  foreach inst [scan_tree_order $clock_net $x $y] {
    if {![dict exists $rank $inst]} {
      dict set rank $inst [dict size $rank]
    }
  }

  set links_before 0
  set links_after 0
  foreach number $chain_numbers {
    # the chain as stitched, traced from its scan_in port through buffers
    set head [[$block findBTerm scan_in\[$number\]] getNet]
    set flops {}
    set net $head
    set head_net ""
    while 1 {
      set next ""
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$next ne ""} {
              error "scan chain $number: two scan inputs follow [$net getName]"
            }
            set next $inst
            if {$head_net eq ""} {
              set head_net [$iterm getNet]
            }
          } elseif {[scan_is_buffer $inst]} {
            lappend pending [scan_output_net $inst]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend flops $next
      set net [scan_output_net $next]
    }
    set tail_flop [lindex $flops end]
    if {[llength $flops] < 2} {
      continue
    }

    # flops of other clocks behind a lockup latch keep their place, and a chain with a flop off the tree
    # keeps its order
    set ranked 1
    foreach inst $flops {
      if {![dict exists $rank $inst]} {
        set ranked 0
      }
    }
    if {!$ranked} {
      puts "scan chain $number: not reordered, a flop is off the tree of [$clock_net getName]"
      continue
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr links_before
      }
    }

    # the chain's end: the scan_out port, or the D input of the lockup latch ahead of another clock's flops
    # The buffers between the last flop and that end may also drive functional loads, so only the end
    # itself moves to the new last flop.
    set scan_out [$block findBTerm scan_out\[$number\]]
    set chain_end ""
    set pending [list [scan_output_net $tail_flop]]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      if {[$scan_out getNet] eq $current} {
        set chain_end $scan_out
      }
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          set chain_end $load
        } elseif {[scan_is_buffer $inst]} {
          lappend pending [scan_output_net $inst]
        }
      }
    }
    if {$chain_end eq ""} {
      error "scan chain $number: no path from [$tail_flop getName] to scan_out\[$number\] or a lockup latch"
    }

    # new order, ended by the last flop that no pattern of SCAN_END_EXCLUDE names
    set order [lsort -command [list apply {{rank a b} {expr {[dict get $rank $a] - [dict get $rank $b]}}} $rank] $flops]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set excluded 0
      foreach pattern $::env(SCAN_END_EXCLUDE) {
        if {[string match $pattern [[lindex $order $index] getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        break
      }
    }

    # restitch: scan data inputs first, then the chain's end moves to the new last flop
    set old_scan_nets [lmap inst $flops {[[$inst findITerm SCD] getNet] getName}]
    lappend old_scan_nets [[$chain_end getNet] getName]
    set previous $head_net
    foreach inst $order {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_output_net $inst]
    }
    if {$chain_end eq $scan_out} {
      # a net keeps the port's name after the port leaves it, and the netlist would then name the port
      set old_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {[$old_net getName] eq [$scan_out getName]} {
        $old_net rename "scan_out_${number}_functional"
        lset old_scan_nets end [$old_net getName]
      }
    } else {
      $chain_end disconnect
      $chain_end connect $previous
    }

    # buffers that drove only the chain are left without loads
    foreach name [lsort -unique $old_scan_nets] {
      set net [$block findNet $name]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} {
          break
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
          break
        }
        set buffer [$driver getInst]
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input_net
      }
    }

    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr links_after
      }
    }
    puts "scan chain $number: [llength $order] flops in tree order"
  }
  puts "scan links between leaf nets: $links_before before, $links_after after"
}

# buffers on scan ports
# The chains are restitched after the ports were buffered, so a scan port can meet a flop or a mux directly,
# and an output port can share the last flop's net with its functional loads: at the top, scan_out[17] took
# 161 fF of wire from a ring-node flop and missed its shift-mode budget by 0.109 ns (release 1.0). A port
# counts as buffered when its net joins it to one buffer and nothing else. An input's buffer stands at the
# port. An output's buffer stands beside the cell that drives it, as sg13g2_buf_8, and drives the wire to the
# port itself: put at the port, it left the ring-node flop driving 112 fF to it, and scan_out[17] missed its
# shift-mode bound by 0.308 ns against 0.109 unbuffered (trial t2 on b8792fa, sign-off's parasitics of the
# routed top before the ECO; the bound itself is now the shift period). Returns the number of buffers added.
proc buffer_scan_ports {block} {
  set input_master [[ord::get_db] findMaster sg13g2_buf_4]
  set output_master [[ord::get_db] findMaster sg13g2_buf_8]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && \
        [scan_is_buffer [[lindex $iterms 0] getInst]]} {
      continue
    }
    set name "[string map {[ _ ] _} [$bterm getName]]_port_buffer"
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [odb::dbInst_create $block $input_master $name]
      lassign [$bterm getFirstPinLocation] found x y
    } else {
      set buffer [odb::dbInst_create $block $output_master $name]
      set driver [scan_net_driver $net]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
      } else {
        lassign [$bterm getFirstPinLocation] found x y
      }
    }
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  return $port_buffers
}
