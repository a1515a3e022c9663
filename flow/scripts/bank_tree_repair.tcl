set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# middle of a net's loads, memories aside, since their clock pins are taken from a leaf of their own below
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# clock buffers along the tree, from the leaves up, loads on memories and partitions aside
source $::env(TREE_PLACE_TCL)
puts "clock buffers moved along the tree: [place_clock_buffers $block 1]"

# clock buffers over the fanout limit
# The tree builder lets the first buffer of a small gated tree drive all its leaf buffers (16 on one net).
# Such a buffer gets a twin on the same input, and each drives the loads on its own side, so that no level
# is added. The kit's limit is 8.
set twins 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach buffer [list $inst $twin] {
    lassign [load_centre [[$buffer getFirstOutput] getNet]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr twins
}
puts "clock buffers split for fanout: $twins"
detailed_placement
global_connect

# scan chains in clock-tree order
source $::env(SCAN_REORDER_TCL)
reorder_scan_chains [[$block findBTerm clk] getNet]
puts "scan port buffers: [buffer_scan_ports $block]"

# constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes as TREE_SDC_FILE.
# Clock nets above the last buffer level are estimated on Metal4 and Metal5, where they will be routed.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  source $::env(TREE_SDC_FILE)
  source $::env(PLATFORM_DIR)/derate.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}
read_tree_constraints

# arrival range of a set of clock pins at the slow corner
proc arrival_range {pins} {
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  if {$early eq ""} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [list $early $late]
}

# pad buffers ahead of a root buffer
# The command gives how much earlier the root's side switches than it should. Pads go in one at a time, the
# longest delay cell that does not overshoot the remaining difference first, until less than half the
# shortest pad is left.
proc pad_branch {root_name lag_command} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "no root buffer $root_name"
  }
  set input [$root findITerm A]

  # The trunk's own buffers are dont_touch, which also bars moving their pins.
  set held [$root isDoNotTouch]
  $root setDoNotTouch 0
  set pads 0
  while {[set lag [{*}$lag_command]] > 0.06} {
    if {$pads == 20} {
      error [format "%s still %.3f ns early after %d pads" $root_name $lag $pads]
    }
    # about 0.75, 0.25 and 0.05 to 0.1 ns at the slow corner
    set cell sg13g2_buf_2
    if {$lag > 0.8} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$lag > 0.3} {
      set cell sg13g2_dlygate4sd1_1
    }
    set name ${root_name}_pad$pads
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    lassign [$root getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm X] connect $pad_net
    $input disconnect
    $input connect $pad_net

    # global_connect passes over dont_touch cells, so the pad gets its supplies first
    [$pad findITerm VDD] connect [$block findNet VDD]
    [$pad findITerm VSS] connect [$block findNet VSS]
    $pad setDoNotTouch 1
    puts [format "%s %.3f ns early: %s" $root_name $lag $cell]
    incr pads
    estimate_parasitics -placement
  }
  $root setDoNotTouch $held
  puts [format "%s: %d pads, %.3f ns left" $root_name $pads $lag]
}

# clock pins of the hub
# The tree builder hangs the hub's free registers on a tree of their own (clk_hub_regs), whose leaves switch
# about 1 ns before those behind the clock gates. Free and gated registers are told apart by walking the
# free tree down through its buffers.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match clk_trunk* [$net getName]]} {
      lappend partition_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set partition_master [$master getName]
}
set free_net [$block findNet clk_hub_regs]
if {$free_net eq "NULL"} {
  error "no register tree clk_hub_regs below the hub tap"
}
set free_root [[[$free_net getFirstOutput] getInst] getName]
set free_iterms {}
set nets [list $free_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$output ne "NULL" && $cell ne "" && [get_property $cell is_buffer]} {
        # dummy loads of the tree builder drive nothing
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      } else {
        dict set free_iterms $iterm 1
      }
    }
  }
  set nets $next
}
set ::free_pins {}
set ::gated_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq $partition_master || [string match RM_IHPSG13_* $cell]} {
    continue
  }
  if {[dict exists $free_iterms [sta::sta_to_db_pin $pin]]} {
    lappend ::free_pins $pin
  } else {
    lappend ::gated_pins $pin
  }
}
set ::hub_pins [concat $::free_pins $::gated_pins]
set ::partition_pins $partition_pins
puts "hub registers: [llength $::free_pins] free, [llength $::gated_pins] gated"

# free against gated registers
# The middle of the free registers' arrivals is brought to the middle of the gated ones'.
proc free_lag {} {
  lassign [arrival_range $::free_pins] free_early free_late
  lassign [arrival_range $::gated_pins] gated_early gated_late
  return [expr {($gated_early + $gated_late - $free_early - $free_late) / 2}]
}
pad_branch $free_root free_lag

# memory clocks beside their pins and ahead of their read registers
# The tree builder places a memory's clock sink at the macro's origin, so its leaf buffer can stand on the far
# side of the macro, and the clock wire then crosses it. Each memory takes its clock pins from a leaf net of
# the hub's tree near the pins that has room for them under the fanout limit of 8 and whose driver switches at
# least 0.1 ns before the earliest register that takes its read data. A leaf within 150 um that is at most
# 0.6 ns early is preferred, else the nearest one serves.
set leaf_nets {}
set nets [list [$block findNet clk_hub]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {![is_buffer [$iterm getInst]]} {
        set leaf 1
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
    if {$leaf} {
      set driver [[$net getFirstOutput] getInst]
      set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
      lappend leaf_nets [list $net $arrival]
    }
  }
  set nets $next
}
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*" *] {
  set inst [sta::sta_to_db_inst $sram]
  set readers [get_fanout -from [get_pins -of_objects $sram -filter "direction==output"] -endpoints_only -only_cells \
    -flat]
  set target ""
  foreach pin [get_pins -quiet -of_objects $readers -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && ($target eq "" || $arrival < $target)} {
      set target $arrival
    }
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  lassign [pin_centre [lindex $clock_pins 0]] pin_x pin_y
  set best ""
  set nearest ""
  foreach leaf $leaf_nets {
    lassign $leaf net arrival
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $inst} {
        incr loads
      }
    }
    if {$loads + [llength $clock_pins] > 8 || ($target ne "" && $arrival > $target - 0.1)} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$target ne "" && $arrival >= $target - 0.6 && $distance <= 150 * $dbu && \
        ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
    set best_distance $nearest_distance
  }
  if {$best eq ""} {
    error "no leaf net of clk_hub can take the clock of [$inst getName]"
  }
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "%s: clock from %s, %.1f um away, read registers from %s" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] $target]
}
estimate_parasitics -placement

# insertion delay of the partition
# The make variable stands in while the partition's slow view has no tree, else max_clock_tree_path of the
# view is read.
set ::insertion $::env(ENGINE_INSERTION_DELAY)
if {$::insertion eq ""} {
  foreach lib $::env(SLOW_LIB_FILES) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp "cell *\\(\"?$partition_master\"?\\)" $text]} {
      regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> ::insertion
    }
  }
  if {$::insertion eq ""} {
    error "no max_clock_tree_path for $partition_master in the slow views"
  }
}

# hub against partitions
# The latest hub register must switch with the latest register inside a partition, which is its pin arrival
# plus the partition's insertion delay. Only the earlier side is padded.
proc partition_lag {} {
  set hub_late [lindex [arrival_range $::hub_pins] 1]
  set partition_late [expr {[lindex [arrival_range $::partition_pins] 1] + $::insertion}]
  puts [format "hub registers latest %.3f ns, partition registers latest %.3f ns" $hub_late $partition_late]
  return [expr {$hub_late - $partition_late}]
}
proc hub_lag {} {
  return [expr {-[partition_lag]}]
}
if {[partition_lag] > 0} {
  pad_branch clk_trunk partition_lag
} else {
  pad_branch clk_hub_root hub_lag
}

# ring clock, hub tap against the port branch
# The port registers' branch along the channel switches about 0.6 ns after the ring node's tree in the hub,
# so the hub's tap is padded until the middles of the two sides meet.
if {[$block findInst ring_tap] ne "NULL"} {
  set engine_east [[[$block findInst u_engine3] getBBox] xMax]
  set ::ring_hub_pins {}
  set ::ring_port_pins {}
  foreach pin [all_registers -clock ring_clk -clock_pins] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    if {$x > $engine_east} {
      lappend ::ring_port_pins $pin
    } else {
      lappend ::ring_hub_pins $pin
    }
  }
  proc ring_lag {} {
    lassign [arrival_range $::ring_hub_pins] hub_early hub_late
    lassign [arrival_range $::ring_port_pins] port_early port_late
    puts [format "ring hub registers %.3f to %.3f ns, port registers %.3f to %.3f ns" $hub_early $hub_late \
      $port_early $port_late]
    return [expr {($port_early + $port_late - $hub_early - $hub_late) / 2}]
  }
  pad_branch ring_tap ring_lag
}
detailed_placement
global_connect
read_tree_constraints

# hub branches balanced to the latest partition register
source $::env(TREE_BALANCE_TCL)
set partition_late [expr {[lindex [arrival_range $::partition_pins] 1] + $::insertion}]
balance_tree [[$block findBTerm clk] getNet] $partition_late
detailed_placement
global_connect
read_tree_constraints

# slew and fanout of data nets, then setup and hold at slow and fast
repair_design_helper
repair_timing_helper
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
