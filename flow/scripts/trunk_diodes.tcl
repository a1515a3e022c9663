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

set report $::env(REPORTS_DIR)/5_2_trunk_antennas.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set added {}
if {[check_antennas -report_file $report]} {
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
      set diode [odb::dbInst_create $block $diode_master trunk_diode_[llength $added]]
      $diode setOrient [$gate getOrient]
      $diode setLocation $x [$gate_box yMin]
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect $net
      lappend added $diode
      set placed 1
      odb::dbWire_destroy [$net getWire]
      puts "trunk_diodes: [$diode getName] beside $pin_name on $net_name"
      break
    }
    if {!$placed} {
      puts "trunk_diodes: no site beside $pin_name for a diode"
    }
  }
}
# only the diodes' nets are routed again, with every other trunk net held as special wiring
# Routing the whole trunk again moved other trunk nets and gave two of them new antenna violations (build r19).
if {[llength $added] > 0} {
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

  source [file dirname [info script]]/trunk_hold.tcl
  set held [trunk_held]
  set copies [trunk_to_special $held trunk_diodes]
  set_routing_layers -signal Metal4-Metal5
  trunk_route $held [list -output_drc $::env(REPORTS_DIR)/5_2_diodes_drc.rpt -droute_end_iter 64 -verbose 1] trunk_diodes
  trunk_from_special $held $copies trunk_diodes
  set left [check_antennas -report_file $report]
  puts "trunk_diodes: [llength $added] diodes placed; $left antenna violations left; [detailed_route_num_drvs]\
    route violations"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_trunk.odb
