source [file join [file dirname [info script]] load_flat.tcl]

# worst setup path from each memory's read data
# A memory whose outputs reach no timed endpoint fails, like a negative slack.
set failed 0
set memories [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*" *]
if {![llength $memories]} {
  error "no memory in $::env(CHECK_TOP)"
}
puts ""
puts [format "memory read paths %s, mode %s, corner %s" $::env(CHECK_TOP) $check_mode $check_corner]
puts [format "%-34s %10s  %-60s %s" memory "slack (ns)" endpoint verdict]
set names {}
foreach cell $memories {
  lappend names [get_full_name $cell]
}
foreach memory [lsort $names] {
  set outputs [get_pins -quiet $memory/*DOUT*]
  set path [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1] 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
    puts [format "%-34s %10s  %-60s %s" $memory - - "FAIL, no path timed"]
    incr failed
    continue
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set verdict pass
  if {$slack < 0} {
    set verdict FAIL
    incr failed
  }
  puts [format "%-34s %10.3f  %-60s %s" $memory $slack $endpoint $verdict]
}
puts [format "%d memories, %d failed" [llength $memories] $failed]
exit [expr {$failed > 0}]
