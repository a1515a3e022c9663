proc need_file {path what} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "$what is missing or empty: '$path'"
  }
  return $path
}

set check_corner $::env(CHECK_CORNER)
set check_mode $::env(SIGNOFF_MODE)

# cells and memories at this corner
foreach library $::env(CHECK_LIBS) {
  read_liberty [need_file $library "Liberty file"]
}

# netlists, the top's first
# The linker only warns about a port that a level lacks, so its messages are caught and any such port fails.
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog [need_file $netlist netlist]
}
sta::redirect_string_begin
link_design -no_black_boxes $::env(CHECK_TOP)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "the netlists do not fit together"
}

# parasitics of each level
# The reader too only warns about a name that it cannot find.
proc read_parasitics {spef args} {
  need_file $spef parasitics
  sta::redirect_string_begin
  set read [read_spef {*}$args $spef]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {!$read || [regexp {not found} $messages]} {
    error "$spef does not match the netlist"
  }
}
read_parasitics $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_PARTITION_SPEF)] && $::env(CHECK_PARTITION_SPEF) ne ""} {
  foreach instance $::env(CHECK_PARTITIONS) {
    if {![llength [get_cells -quiet $instance/*]]} {
      error "$instance holds no cells: its netlist is missing or a stub"
    }
    read_parasitics $::env(CHECK_PARTITION_SPEF) -path $instance
  }
}

# constraints as sign-off reads them, clocks propagated
set ::SIGNOFF_MODE $check_mode
set ::clock_tree_built 1
source [need_file $::env(CHECK_SDC) "constraint file"]
set_propagated_clock [all_clocks]
