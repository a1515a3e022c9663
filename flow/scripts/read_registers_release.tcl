# read and ring registers free again for legalisation and repair
foreach inst $::held_registers {
  $inst setPlacementStatus PLACED
}
puts "held registers: [llength $::held_registers] released"

source $::env(SCAN_STITCH_TCL)
