source [file join [file dirname [info script]] load_flat.tcl]

# worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 3
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3

# slack table
# A session without a constrained path reports an infinite slack, which fails like a negative one.
set failed 0
puts ""
puts [format "flat timing %s, mode %s, corner %s" $::env(CHECK_TOP) $check_mode $check_corner]
puts [format "%-8s %10s %12s  %s" check "wns (ns)" "tns (ns)" verdict]
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts [format "%-8s %10s %12s  %s" $check - - "FAIL, no path timed"]
    incr failed
    continue
  }
  if {$worst < 0} {
    set verdict FAIL
    incr failed
  } else {
    set verdict pass
  }
  puts [format "%-8s %10.3f %12.3f  %s" $check $worst $total $verdict]
}
exit [expr {$failed > 0}]
