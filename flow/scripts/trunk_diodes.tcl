# Diodes beside the trunk gates whose antennas the trunk session left
# repair_antennas puts each diode at the nearest free site, which in the packed hub was 50 to 90 um from the gate
# (build r18, clkbal_49), and the trunk joined the diode there through Metal5 only, so the gate's Metal4 stayed
# unprotected. Here the diode takes the site beside the gate, in the gate's own Metal1 guide, and the logic cell
# under it is moved by the legaliser. Only the trunk is routed in this session, so the moved cell has no wire yet.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunk.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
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

proc in_guide {net layer_name box} {
  lassign $box x_min y_min x_max y_max
  foreach guide [$net getGuides] {
    set area [$guide getBox]
    if {[[$guide getLayer] getName] eq $layer_name && [$area xMin] <= $x_min && [$area xMax] >= $x_max
        && [$area yMin] <= $y_min && [$area yMax] >= $y_max} {
      return 1
    }
  }
  return 0
}

proc trunk_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# a diode on the site beside each gate that the report names; returns the diodes placed
# The gate's net loses its wire, so that the next route joins the diode to it.
proc place_diodes {report diode_master first} {
  set block [ord::get_db_block]
  set diode_width [$diode_master getWidth]
  set added {}
  foreach entry [antenna_pins $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set gate [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$gate eq "NULL"} {
      puts "trunk_diodes: no instance for $pin_name"
      continue
    }
    set gate_box [$gate getBBox]
    set placed 0
    foreach x [list [expr {[$gate_box xMin] - $diode_width}] [$gate_box xMax]] {
      set box [list $x [$gate_box yMin] [expr {$x + $diode_width}] [$gate_box yMax]]
      set blocked 0
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] > $x && [$other xMin] < $x + $diode_width && [$other yMax] > [$gate_box yMin]
            && [$other yMin] < [$gate_box yMax] && ([$inst isFixed] || [trunk_cell $inst])} {
          set blocked 1
          break
        }
      }
      if {$blocked || ![in_guide $net Metal1 $box]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master trunk_diode_[expr {$first + [llength $added]}]]
      $diode setOrient [$gate getOrient]
      $diode setLocation $x [$gate_box yMin]
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect $net
      lappend added $diode
      set placed 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "trunk_diodes: [$diode getName] beside $pin_name on $net_name"
      break
    }
    if {!$placed} {
      puts "trunk_diodes: no site beside $pin_name for a diode"
    }
  }
  return $added
}

# the logic cells under new diodes moved aside, with the trunk's cells and the diodes held
proc legalise_diodes {added} {
  set block [ord::get_db_block]
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [trunk_cell $inst]} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $locked $added] {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# trunk nets with a wire whose guides come within the reach of the given nets' guides
proc nearby_trunk_nets {nets reach} {
  set areas {}
  foreach net $nets {
    set x_min ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x_min eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      }
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    if {$x_min ne ""} {
      lappend areas [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
    }
  }
  set nearby {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || $net in $nets} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $areas {
        lassign $area x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
          lappend nearby $net
          break
        }
      }
      if {[lindex $nearby end] eq $net} {
        break
      }
    }
  }
  return $nearby
}

# Each round routes the diodes' nets again together with the trunk nets around them, with the rest of the trunk
# held as special wiring. Routing the whole trunk afresh moved other trunk nets and gave two of them new antenna
# violations, and routing the diode's net alone against the held trunk left it a short at its driver (build r19).
source [file dirname [info script]]/trunk_hold.tcl
set report $::env(REPORTS_DIR)/5_2_trunk_antennas.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_diodes_drc.rpt -droute_end_iter 64 -verbose 1]
set_routing_layers -signal Metal4-Metal5
set diodes {}
set rounds 0
while {[check_antennas -report_file $report] && $rounds < 3} {
  incr rounds
  set added [place_diodes $report $diode_master [llength $diodes]]
  if {[llength $added] == 0} {
    break
  }
  lappend diodes {*}$added
  legalise_diodes $added

  set nets {}
  foreach diode $added {
    lappend nets [[$diode findITerm A] getNet]
  }
  set nearby [nearby_trunk_nets $nets $reach]
  foreach net $nearby {
    odb::dbWire_destroy [$net getWire]
  }
  puts "trunk_diodes: round $rounds routes [llength $nets] diode nets and [llength $nearby] trunk nets around them"
  set held [trunk_held]
  set copies [trunk_to_special $held trunk_diodes]
  trunk_route $held $route_args trunk_diodes
  trunk_from_special $held $copies trunk_diodes
}
set left [check_antennas -report_file $report]
if {[llength $diodes] == 0} {
  puts "trunk_diodes: no diodes placed; $left antenna violations left; trunk not routed again"
} else {
  puts "trunk_diodes: [llength $diodes] diodes in $rounds rounds; $left antenna violations left;\
    [detailed_route_num_drvs] route violations"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_trunk.odb
