set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]

proc port_register {inst} {
  set name [$inst getName]
  if {![string match u_ring_node.u_in.* $name] && ![string match u_ring_node.u_out.* $name]} {
    return 0
  }
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match sg13g2_slgcp_* [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# port registers of the ring node
# These are the flops that take a ring input through at most two gates, the flops that drive a ring output,
# and the clock gates of both. Each is listed with the height of its pin on the east edge.
set pin_height [dict create]
foreach bterm [$block getBTerms] {
  if {![string match ring_in_* [$bterm getName]] && ![string match ring_out_* [$bterm getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst [$iterm getInst]
          if {[port_register $inst]} {
            if {![dict exists $pin_height $inst]} {
              dict set pin_height $inst $y
            }
          } elseif {![[$inst getMaster] isSequential] && [$inst getFirstOutput] ne "NULL"} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  } else {
    set inst [driver_of $net]
    if {$inst ne "NULL" && [port_register $inst]} {
      dict set pin_height $inst $y
    }
  }
}
foreach inst [dict keys $pin_height] {
  set gate [driver_of [[$inst findITerm CLK] getNet]]
  if {$gate ne "NULL" && [port_register $gate] && ![dict exists $pin_height $gate]} {
    dict set pin_height $gate [dict get $pin_height $inst]
  }
}

# a stack in the column east of u_engine3, above the channel
# Flops go one to a row at the row's east end, the highest pin's flop lowest, so that the pin nets nest. Every
# fifth row stays free for the logic, ties and buffers around them, and the clock gates share the row above.
set engine [[$block findInst u_engine3] getBBox]
set row_y [$engine yMin]
set column_x [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$engine xMax] && [$box yMin] == $row_y} {
    set column_x [$box xMin]
  }
}
if {$column_x >= [$core xMax]} {
  error "ring ports: no row east of u_engine3"
}
set flops {}
set gates {}
foreach inst [dict keys $pin_height] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [dict get $pin_height $inst]]
  } else {
    lappend gates $inst
  }
}
set ::ring_port_cells {}
set row 0
foreach item [lsort -integer -decreasing -index 1 $flops] {
  set inst [lindex $item 0]
  if {$row % 5 == 4} {
    incr row
  }
  set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setLocation $x [expr {$row_y + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend ::ring_port_cells $inst
  incr row
}
incr row
set x [$core xMax]
foreach inst $gates {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  if {$x < $column_x} {
    incr row
    set x [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  }
  $inst setLocation $x [expr {$row_y + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend ::ring_port_cells $inst
}
puts "ring ports: [llength $flops] flops and [llength $gates] clock gates fixed east of u_engine3,\
  [expr {$row + 1}] rows from [format %.2f [expr {$row_y / double($dbu)}]] um"
foreach inst $::ring_port_cells {
  lassign [$inst getLocation] x y
  puts [format "  %s (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# reset of the port registers
# Their ring reset gets a net of its own, run from an inverter beside the reset mux at the ring_rst_n pin to a
# second one at the stack, so that the long wire is a two-pin net. On the shared reset net, with loads at both
# ends, timing-driven repair stopped in buffering (RSZ-2008). Global placement begins by removing buffers,
# and a buffer held with dont_touch blocks repair on the hub's part of the net, hence the inverter pair.
set reset_nets {}
foreach inst $::ring_port_cells {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  dict lappend reset_nets [$iterm getNet] $iterm
}
if {[dict size $reset_nets] != 1} {
  error "ring ports: expected one reset net, found [dict size $reset_nets]"
}
set reset_pin [[lindex [[$block findBTerm ring_rst_n] getBPins] 0] getBBox]
set near_x [expr {[$core xMin] + (([$reset_pin xMin] - [$core xMin]) / $site_width) * $site_width}]
set ::ring_reset_inverters {}
dict for {net iterms} $reset_nets {
  set near [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ring_port_reset_near]
  set far [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] ring_port_reset_far]
  set run_net [odb::dbNet_create $block ring_port_reset_run]
  set port_net [odb::dbNet_create $block ring_port_reset]
  [$near findITerm A] connect $net
  [$near findITerm Y] connect $run_net
  [$far findITerm A] connect $run_net
  [$far findITerm Y] connect $port_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $port_net
  }
  $near setLocation $near_x [expr {[$core yMin] + 2 * $row_height}]
  $far setLocation $column_x [expr {$row_y + 4 * $row_height}]
  foreach inst [list $near $far] {
    $inst setPlacementStatus FIRM
    lappend ::ring_reset_inverters $inst
  }
  puts "ring ports: [llength $iterms] resets from [$net getName] on ring_port_reset"
}

# registered copies of the output port registers
# The ring node reads its own ready and valid outputs through flops that copy them. Left to placement, each
# settled on the long wire from the stack, in the channel under the partitions, where neither ring clock tree
# reaches it; and held in the stack they drew the ring node's skid buffer east, away from its clock gates. They
# are held at the hub's south-east corner, beside the ring clock's hub tap, and take the hub's tree.
set copies {}
foreach inst [dict keys $pin_height] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] isSequential] && [port_register $load] && \
        ![dict exists $pin_height $load] && $load ni $copies} {
      lappend copies $load
    }
  }
}
set hub_east [expr {[[[$block findInst u_engine0] getBBox] xMin] - 20 * $dbu}]
set row [expr {2 * [llength $copies]}]
foreach inst $copies {
  set x [expr {$hub_east - [[$inst getMaster] getWidth]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setLocation $x [expr {$row_y + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend ::ring_port_cells $inst
  puts [format "ring ports: copy %s held at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {($row_y + $row * $row_height) / double($dbu)}]]
  incr row -2
}
global_connect
