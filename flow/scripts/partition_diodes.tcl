# diodes at the gates that the partitions drive
# The partitions' abstracts carry no antenna figures, so the router cannot see a driver on a partition's
# output pin. A diode beside each gate on such a net protects it whatever the top's wire.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$added"]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr added
    }
  }
}
global_connect
detailed_placement
check_placement
puts "partition output diodes: $added"
