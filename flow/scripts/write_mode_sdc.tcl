# cells, memories and partitions of every corner
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)

# sign-off's extraction of each corner
# The reader only warns about a name that it cannot find, so its messages are caught and any such name fails.
foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_$corner)
  sta::redirect_string_begin
  set read [read_spef -corner $corner $spef]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {!$read || [regexp {not found} $messages]} {
    error "$spef does not match $::env(HANDOFF_ODB)"
  }
}

# the mode's constraints as sign-off reads them, clocks propagated
# With every corner loaded, the port delays count from the register nearest the mean clock arrival at all of them.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_MODE_SDC)
