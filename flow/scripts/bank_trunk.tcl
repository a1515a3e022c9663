set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock-net slew for the tree builder
# 0.23 ns at the slow corner is about 150 ps at the typical one. The SDC, read again after the tree, restores
# its own limit.
set_max_transition -clock_path 0.23 [all_clocks]

# clock wires as they will be routed
# Clock nets above the last buffer level go on Metal4 and Metal5, whose resistance is about a quarter of the
# kit's average clock wire. The tree is estimated on those layers, so that its balance holds after routing.
set_wire_rc -clock -layers {Metal4 Metal5}

# clock port and its sinks
# Every input on the port's net is either the clock pin of a partition, whose own tree continues inside,
# or a sink of the hub: a register, a clock gate or an SRAM port clock.
set clock_port [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set hub_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partition_pins $iterm
  } else {
    lappend hub_sinks $iterm
  }
}
if {[llength $partition_pins] != 4 || ![llength $hub_sinks]} {
  error "clock $clock_port reaches [llength $partition_pins] partition pins and [llength $hub_sinks] hub sinks"
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# channel row
# The trunk buffers stand in the middle row of those that run under the partitions at the clock port.
set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
lassign [centre_of [$clock_pin getBBox]] port_x port_y
set partition_bottom [[[[lindex $partition_pins 0] getInst] getBBox] yMin]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $port_x && [$box xMax] >= $port_x && [$box yMax] <= $partition_bottom} {
    lappend channel_rows [$box yMin]
  }
}
if {![llength $channel_rows]} {
  error "no placement row under the partitions at the clock port"
}
set channel_rows [lsort -integer $channel_rows]
set ::trunk_y [lindex $channel_rows [expr {[llength $channel_rows] / 2}]]

# keep-outs of the macros, where no trunk buffer may stand
# The floorplan's halo of 10 um is not among this stage's variables.
set halo 10.0
set ::keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    lappend ::keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# places one trunk buffer, moved out of any keep-out to its nearest edge
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
proc trunk_buffer {name x y input_net} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Repeaters split a trunk wire into equal segments of at most this length, so that branches of equal length
# get the same number of buffers.
set ::segment [expr {600 * $dbu}]

# buffers along a path of corner points, the last one at its end; returns the net of the last
proc trunk_path {name points input_net} {
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / double($::segment))))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $piece + 1} {
        set fraction [expr {$piece > 0 ? $along / double($piece) : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        break
      }
      set along [expr {$along - $piece}]
    }
    set net [trunk_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# one-dimensional H-tree over the partition pins, west to east
# Each node buffer stands midway between the outer pins of its group and feeds the two halves of the group.
# A single pin gets a buffer right under it that drives that pin alone.
proc trunk_node {name pins from_x input_net} {
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [centre_of [$iterm getBBox]] 0]
  }
  set node_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  if {$node_x == $from_x} {
    set net [trunk_buffer $name $node_x $::trunk_y $input_net]
  } else {
    set net [trunk_path $name [list $from_x $::trunk_y $node_x $::trunk_y] $input_net]
  }
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0]
    $iterm disconnect
    $iterm connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  trunk_node ${name}w [lrange $pins 0 [expr {$half - 1}]] $node_x $net
  trunk_node ${name}e [lrange $pins $half end] $node_x $net
}

proc pin_x {iterm} {
  return [lindex [centre_of [$iterm getBBox]] 0]
}
set partition_pins [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $partition_pins]
set middle [expr {([pin_x [lindex $partition_pins 0]] + [pin_x [lindex $partition_pins end]]) / 2}]
if {abs($middle - $port_x) > 50 * $dbu} {
  error "clock port lies [expr {($port_x - $middle) / double($dbu)}] um from the middle of the partition pins"
}
trunk_node clk_trunk $partition_pins $middle $clock_net

# hub branch
# It runs west along the channel row and then north to the middle of the hub's sinks, where its last buffer
# drives every hub sink on one net (clk_hub) for the tree builder. It is buffered like the trunk, for speed,
# because it is about 1,700 um longer than a partition branch.
set sum_x 0
set sum_y 0
foreach iterm $hub_sinks {
  lassign [centre_of [$iterm getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set tap_x [expr {$sum_x / [llength $hub_sinks]}]
set tap_y [expr {$sum_y / [llength $hub_sinks]}]
set hub_root [trunk_buffer clk_hub_root $port_x $::trunk_y $clock_net]
set hub_net [trunk_path clk_hub [list $port_x $::trunk_y $tap_x $::trunk_y $tap_x $tap_y] $hub_root]
$hub_net rename clk_hub
foreach iterm $hub_sinks {
  $iterm disconnect
  $iterm connect $hub_net
}
puts [format "hub tap at (%.1f, %.1f) um for %d sinks" [expr {$tap_x / double($dbu)}] \
  [expr {$tap_y / double($dbu)}] [llength $hub_sinks]]

# ring clock, hub tap and port branch
# The ring node's port registers stand beside the ring pins, east of u_engine3. One tree over them and the
# ring node in the hub had its root in the middle of the channel, 1.27 ns of spread, and four of its nets
# lost the trunk rule in global route, with clk_hub_1_net. So the ring clock port drives two buffers: a tap
# whose net takes the hub's ring sinks for the tree builder, and a branch like the trunk's along a channel
# row, whose last buffer stands in the channel under the port registers and drives their clock pins.
set ring_port [get_full_name [lindex [get_property [get_clocks ring_clk] sources] 0]]
set ring_net [[$block findBTerm $ring_port] getNet]
set engine_east [[[$block findInst u_engine3] getBBox] xMax]
set ring_hub_sinks {}
set ring_port_sinks {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[lindex [centre_of [$iterm getBBox]] 0] > $engine_east} {
    lappend ring_port_sinks $iterm
  } else {
    lappend ring_hub_sinks $iterm
  }
}
if {[llength $ring_port_sinks]} {
  set sum_x 0
  set sum_y 0
  foreach iterm $ring_port_sinks {
    lassign [centre_of [$iterm getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set stack_x [expr {$sum_x / [llength $ring_port_sinks]}]
  set stack_y [expr {$sum_y / [llength $ring_port_sinks]}]
  lassign [centre_of [[lindex [[$block findBTerm $ring_port] getBPins] 0] getBBox]] ring_x ring_y
  set ring_row [lindex $channel_rows 1]

  set ring_tap [trunk_buffer ring_tap $ring_x $ring_row $ring_net]
  $ring_tap rename ring_clk_hub
  foreach iterm $ring_hub_sinks {
    $iterm disconnect
    $iterm connect $ring_tap
  }
  # The branch starts with a buffer beside the port. With its first repeater a segment away, the tree builder's
  # repair of the port net tried to buffer that held repeater's input and stopped (RSZ-3006).
  set ring_start [trunk_buffer ring_branch_0 $ring_x $ring_row $ring_net]
  set ring_branch [trunk_path ring_branch [list $ring_x $ring_row $stack_x $ring_row] $ring_start]
  $ring_branch rename ring_clk_ports
  foreach iterm $ring_port_sinks {
    $iterm disconnect
    $iterm connect $ring_branch
  }
  puts [format "ring clock: %d hub sinks on ring_clk_hub, %d port sinks on ring_clk_ports at (%.1f, %.1f) um" \
    [llength $ring_hub_sinks] [llength $ring_port_sinks] [expr {$stack_x / double($dbu)}] [expr {$stack_y / double($dbu)}]]
}

# port clock gates split to six flops
# The port registers' clock gates drive their flops without a tree. An sg13g2_slgcp_1 with all eight data flops
# of u_out gave 164 ps of clock slew at the typical corner (trial t22). A buffer behind the gate would make the
# gate's net a trunk net in the column, so a gate with more than six flops is cloned instead. Each copy takes a
# run of neighbouring flops of the stack and stands beside them.
set gate_flops 6
if {[llength $ring_port_sinks]} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach iterm [$ring_branch getITerms] {
    set gate [$iterm getInst]
    set output [$gate findITerm GCLK]
    if {[$iterm getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set gated_net [$output getNet]
    set flops {}
    foreach load [$gated_net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend flops [list $load [lindex [centre_of [$load getBBox]] 1]]
      }
    }
    set groups [expr {int(ceil([llength $flops] / double($gate_flops)))}]
    if {$groups < 2} {
      continue
    }
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil([llength $flops] / double($groups)))}]
    for {set k 0} {$k < $groups} {incr k} {
      set group [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      if {$k == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$k"]
        foreach pin [$gate getITerms] {
          if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
          }
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_$k"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach item $group {
          set load [lindex $item 0]
          $load disconnect
          $load connect $copy_net
        }
      }
      lassign [[[lindex $group 0 0] getInst] getLocation] flop_x low_y
      set high_y [lindex [[[lindex $group end 0] getInst] getLocation] 1]
      set x [expr {$flop_x - [[$copy getMaster] getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {($low_y + $high_y) / 2}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    puts "ring clock: [$gate getName] split into $groups gates of at most $size flops"
  }
}

# The port registers' own nets stay without a tree: each drives at most six clock pins in the column, whose
# 30 um of width could not take the trunk rule of tree nets there beside the port wiring (four such nets lost
# it in global route).
set leaf_nets {}
if {[llength $ring_port_sinks]} {
  foreach iterm [$ring_branch getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {[$iterm getIoType] eq "INPUT" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaf_nets [[$output getNet] getName]
    }
  }
  lappend leaf_nets ring_clk_ports
}

# legal places for the trunk, then supplies
detailed_placement
global_connect
set trunk_insts {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk* [$inst getName]] || [string match clk_hub* [$inst getName]] || \
      [string match ring_tap* [$inst getName]] || [string match ring_branch* [$inst getName]]} {
    lappend trunk_insts [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_insts]
puts "clock trunk: [llength $trunk_insts] buffers"

# nets for the tree builder
# Only the hub's tap net, the nets behind its clock gates and the ring clock's tap and branch nets get a tree.
# Without this list the tree builder would buffer the trunk again, and a gated net left out of it would get no
# tree at all.
set tree_nets {}
foreach net [sta::find_all_clk_nets] {
  set name [$net getName]
  if {$name eq [$clock_net getName] || [string match clk_trunk* $name] || \
      ([string match clk_hub* $name] && $name ne "clk_hub") || \
      ($name eq [$ring_net getName] && [llength $ring_port_sinks]) || [string match ring_branch* $name] || \
      $name in $leaf_nets} {
    continue
  }
  lappend tree_nets $name
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$::env(CTS_BUFFERS)]
puts "tree builder: [llength $tree_nets] clock nets"
