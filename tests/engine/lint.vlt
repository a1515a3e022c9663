`verilator_config
// kit models are checked by the kit
lint_off -file "*/libs.ref/*"
// package constants used by the top level only
lint_off -rule UNUSEDPARAM -file "*/pcc_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*/pcc_pkg.sv"
