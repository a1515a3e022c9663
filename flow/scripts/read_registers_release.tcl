# read registers free again for legalisation and repair
foreach inst $::read_registers {
  $inst setPlacementStatus PLACED
}
puts "read registers: [llength $::read_registers] released"
foreach inst $::write_registers {
  $inst setPlacementStatus PLACED
}
puts "write registers: [llength $::write_registers] released"

source $::env(SCAN_STITCH_TCL)
