set block [ord::get_db_block]
set chain_numbers $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_high_master [[ord::get_db] findMaster sg13g2_tiehi]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock root of a flop is the port reached back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  return $bterm
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $root $inst
}
set main_clock ""
dict for {root flops} $domains {
  if {$main_clock eq "" || [llength $flops] > [llength [dict get $domains $main_clock]]} {
    set main_clock $root
  }
}

# serpentine order through bands of 50 um
# The flops of the clock with the most flops are cut into chains of equal length along this path, so that each
# chain keeps to one region. SCAN_CHAINS lists this level's chains, scan_in[n] to scan_out[n].
proc serpentine {flops} {
  set band [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set main_flops [serpentine [dict get $domains $main_clock]]
set chain_total [llength $chain_numbers]
set per_chain [expr {int(ceil([llength $main_flops] / double($chain_total)))}]
set chains {}
for {set c 0} {$c < $chain_total} {incr c} {
  lappend chains [lrange $main_flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
}
set tail {}
dict for {root flops} $domains {
  if {$root ne $main_clock} {
    lappend tail $root [serpentine $flops]
  }
}

# scan enable
set scan_enable [[port_net scan_en] getNet]
foreach inst $main_flops {
  [$inst findITerm SCE] connect $scan_enable
}
foreach {root flops} $tail {
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# stitch
# A chain's last flop drives scan_out in every mode, so it must not be a flop that SCAN_END_EXCLUDE names, such
# as a synchronizer's stages or the source of a synchronized crossing: the last flop that none of its patterns
# names moves to the end. Flops of any other clock follow at the end of the last chain, behind a lockup latch
# that holds the last bit while the launching clock is high.
proc scan_end_order {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index] getName]
    set excluded 0
    foreach pattern $::env(SCAN_END_EXCLUDE) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  return $flops
}

set latch_count 0
foreach number $chain_numbers flops $chains {
  set segments [list $main_clock [scan_end_order $flops]]
  if {$number eq [lindex $chain_numbers end] && [llength $tail] > 0} {
    lappend segments {*}[lrange $tail 0 end-1] [scan_end_order [lindex $tail end]]
  }
  set previous [[port_net scan_in\[$number\]] getNet]
  set previous_clock ""
  set length 0
  foreach {root members} $segments {
    if {$previous_clock ne "" && $root ne $previous_clock && [llength $members] > 0} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latch_count]
      incr latch_count
      set tie [odb::dbInst_create $block $tie_high_master scan_lockup_tie_$latch_count]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$latch_count]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set latch_net [odb::dbNet_create $block scan_lockup_net_$latch_count]
      [$latch findITerm Q] connect $latch_net
      lassign [$last_flop getLocation] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      set previous $latch_net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      set last_flop $inst
      incr length
    }
    if {[llength $members] > 0} {
      set previous_clock $root
    }
  }

  # the chain end takes over scan_out from its placeholder driver
  set scan_out [port_net scan_out\[$number\]]
  set placeholder [$scan_out getNet]
  $scan_out connect $previous
  if {$placeholder ne "NULL" && [llength [$placeholder getITerms]] <= 1 && [llength [$placeholder getBTerms]] == 0} {
    foreach iterm [$placeholder getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $placeholder
  }
  puts "scan chain $number: $length flops"
}
puts "scan: [llength $main_flops] flops on $main_clock, $latch_count lockup latches"

# supplies of the lockup latches and of the buffers that timing-driven placement added
global_connect
