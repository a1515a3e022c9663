read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_EDIT)]} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
