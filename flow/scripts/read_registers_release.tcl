# read registers free again for legalisation and repair
foreach inst $::read_registers {
  $inst setPlacementStatus PLACED
}
puts "read registers: [llength $::read_registers] released"
set held [concat $::write_registers $::ring_port_cells $::ring_reset_inverters]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "write registers, ring ports and their reset inverters: [llength $held] released"

source $::env(SCAN_STITCH_TCL)
