source [file join [file dirname [info script]] load_flat.tcl]

# paths that cross a partition's edge, read flat or on the partitions' timing views
set edge_pins [get_pins -of_objects [get_cells $::env(CHECK_PARTITIONS)]]
if {![llength $edge_pins]} {
  error "no pins on $::env(CHECK_PARTITIONS)"
}
puts ""
puts [format "paths across the partitions' edges, %s, mode %s, corner %s" $::env(CHECK_SCOPE) $check_mode $check_corner]
puts [format "%-8s %10s  %s" check "wns (ns)" "worst path"]
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path crosses a partition's edge"
  }
  set path [lindex $paths 0]
  puts [format "%-8s %10.3f  %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
