# diodes at the partition's inputs
# The abstract that the top reads carries no antenna figures, so the top's router cannot see the gate area
# behind an input pin. A diode beside the first gate of every input keeps the top's wire on that pin safe.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$added"]
    [$diode findITerm A] connect $net
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
}
global_connect
detailed_placement
check_placement
puts "port diodes: $added"
