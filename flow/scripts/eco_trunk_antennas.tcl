# Diodes for the trunk gates whose antennas the route left over the limit
# The trunk session's diode goes on the site beside the gate (trunk_diodes.tcl), and where that site holds another
# trunk cell or lies outside the gate's guide, the gate keeps its violation into the routed database (build r24:
# clkbal_213/A, 340.6 on Metal4). Here the diode takes the site west of the gate, whose input pin is on its west
# side, and any logic cell there is moved aside. The diode is joined to the gate pin by a Metal1 wire drawn into
# the trunk net's own wire, so the trunk keeps its routing and the diode counts from Metal1 up. The moved cells'
# nets are routed again around the held trunk.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# trunk gates over the limit
proc violated_pins {report} {
  set pins {}
  set net ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match {*(VIOLATED)*} $line] && $pin ne "" && [list $net $pin] ni $pins} {
      lappend pins [list $net $pin]
    }
  }
  close $stream
  return $pins
}

set report $::env(REPORTS_DIR)/eco_trunk_antennas.rpt
set trunk_pins {}
if {[check_antennas -report_file $report]} {
  foreach entry [violated_pins $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_pins $entry
    }
  }
}
puts "eco_trunk_antennas: [llength $trunk_pins] trunk gates over the antenna limit"
if {[llength $trunk_pins] == 0} {
  return
}

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(MACRO_DIODE_TCL) ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

proc trunk_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# a diode west of each gate, on the gate's row and in its orientation
# Only rows in R0 or MX are taken, where the diode's pin bar lies 0.38 to 0.63 um from its west edge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set bar_x [expr {round(0.505 * $dbu)}]
set bar_low [expr {round(1.13 * $dbu)}]
set bar_high [expr {round(2.68 * $dbu)}]
set metal1 [$tech findLayer Metal1]
set min_overlap [expr {[$metal1 getWidth] + 2 * round(0.02 * $dbu)}]
set moved {}
set diodes {}
set straps {}
foreach entry $trunk_pins {
  lassign $entry net_name pin_name
  set net [$block findNet $net_name]
  set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set iterm [$gate findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  set gate_box [$gate getBBox]
  set pin_box [$iterm getBBox]
  set orient [$gate getOrient]
  set row_height [expr {[$gate_box yMax] - [$gate_box yMin]}]
  set x [expr {[$gate_box xMin] - $diode_width}]
  set y [$gate_box yMin]
  if {$orient eq "R0"} {
    set low [expr {$y + $bar_low}]
    set high [expr {$y + $bar_high}]
  } elseif {$orient eq "MX"} {
    set low [expr {$y + $row_height - $bar_high}]
    set high [expr {$y + $row_height - $bar_low}]
  } else {
    puts "eco_trunk_antennas: $pin_name in orientation $orient, left as it is"
    continue
  }
  set low [expr {max($low, [$pin_box yMin])}]
  set high [expr {min($high, [$pin_box yMax])}]
  if {$high - $low < $min_overlap || [$pin_box xMin] - [$gate_box xMin] > $diode_width} {
    puts "eco_trunk_antennas: the pin of $pin_name cannot be reached from the west site"
    continue
  }

  # cells on the site, which must be logic that can move
  set blocking {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] > $x && [$other xMin] < [$gate_box xMin] && [$other yMax] > $y
        && [$other yMin] < [$gate_box yMax]} {
      lappend blocking $inst
    }
  }
  set fixed 0
  foreach inst $blocking {
    if {[$inst getPlacementStatus] ne "PLACED" || [trunk_cell $inst] || [[$inst getMaster] isBlock]} {
      set fixed 1
    }
  }
  if {$fixed} {
    puts "eco_trunk_antennas: the site west of $pin_name holds a cell that cannot move"
    continue
  }
  foreach inst $blocking {
    $inst setLocation [expr {$x - ([[$inst getBBox] xMax] - [[$inst getBBox] xMin])}] [[$inst getBBox] yMin]
    lappend moved $inst
  }

  set diode [odb::dbInst_create $block $diode_master eco_trunk_diode_[llength $diodes]]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  lappend diodes $diode
  lappend straps [list $net $diode [expr {$x + $bar_x}] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {($low + $high) / 2}]]
  puts "eco_trunk_antennas: [$diode getName] west of $pin_name on $net_name, [llength $blocking] cells moved"
}

# the moved cells legalised with every other cell held
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the moved cells' nets lose their wires
set touched 0
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco_trunk_antennas: nets to route again: $touched"
global_route -end_incremental

# each diode on its trunk net, joined by Metal1 from its pin bar to the gate pin in the net's own wire
# The diodes join their nets only now, since incremental global route takes the wire off a net that gains a pin.
# The Metal1 is drawn on a scratch net and appended, since an encoder started on the trunk net's wire would clear it.
set scratch [odb::dbNet_create $block eco_trunk_scratch]
foreach strap $straps {
  lassign $strap net diode x_diode x_pin y_strap
  [$diode findITerm A] connect $net
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $metal1 ROUTED
  $encoder addPoint $x_diode $y_strap
  $encoder addPoint $x_pin $y_strap
  $encoder end
  [$net getWire] append $wire
  odb::dbWire_destroy $wire
}
odb::dbNet_destroy $scratch

# every other net routed around the held trunk
source [file dirname [info script]]/trunk_hold.tcl
set held [trunk_held]
set copies [trunk_to_special $held eco_trunk_antennas]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_trunk_drc.rpt -droute_end_iter 64 -verbose 1]
route_around_trunk $held $copies $route_args eco_trunk_antennas
set left [check_antennas -report_file $report]
puts "eco_trunk_antennas: [llength $diodes] diodes; $left antenna violations left"
if {![design_is_routed -verbose]} {
  error "eco_trunk_antennas: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
