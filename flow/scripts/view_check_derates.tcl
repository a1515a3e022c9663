source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the session of write_views.tcl
set spef $::env(VIEW_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
  error "extraction $spef is missing or empty"
}
read_spef $spef
set ::clock_tree_built 1

# constraints without port delays
# write_timing_model sets every port delay aside, and OpenSTA unsets none that names a reference pin, so the
# constraints are read without them.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::env(SDC_FILE)
rename set_input_delay ""
rename set_output_delay ""
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# check arcs of the view
# Only the forms that write_timing_model writes are read. Any other check form stops the session, so that no arc
# is left underated without notice.
set view $::env(VIEW_LIB)
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set arcs {}
set pin ""
set related ""
set type ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
    set pin $name
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";\s*$} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);\s*$} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
    if {$type ni {setup_rising hold_rising recovery_rising removal_rising} || $template ne "scalar"} {
      error "$view:[expr {$index + 1}]: $type $template constraint of $pin is not handled"
    }
    incr index
    if {![regexp {^\s*values\("\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*"\);\s*$} [lindex $lines $index] -> value]} {
      error "$view:[expr {$index + 1}]: no single value in the $type constraint of $pin"
    }
    lappend arcs [list $index $pin $related $type $edge $value]
  } elseif {[regexp {(rise|fall)_constraint|timing_type\s*:\s*(skew|nochange|non_seq)} $line]} {
    error "$view:[expr {$index + 1}]: check form not handled: [string trim $line]"
  }
}
if {![llength $arcs]} {
  error "$view holds no check arcs"
}

# clock of each related pin
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[info exists pin_clock($port)]} {
      error "port $port carries more than one clock"
    }
    set pin_clock($port) $clock
  }
}

# Each port is timed alone from time 0 on its related clock's rising edge, without uncertainty, as
# write_timing_model times it. An arc's value is the worst over the ends that the related clock's rising edge
# captures: data arrival less capture clock delay plus the check's margin for setup, the reverse for hold.
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to -setup 0
    set_clock_uncertainty -from $from -to $to -hold 0
  }
}

proc arc_value {port clock type edge} {
  set late [expr {$type in {setup_rising recovery_rising}}]
  set worst ""
  set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to $clock \
    -path_delay [expr {$late ? "max" : "min"}] -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {($late ? $arrival - $latency : $latency - $arrival) + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no timed end from $edge of $port on [get_name $clock]"
  }
  return [expr {$worst * 1e9}]
}

proc port_values {arcs} {
  global pin_clock
  set values {}
  foreach arc $arcs {
    lassign $arc index port related type edge
    if {![info exists pin_clock($related)]} {
      error "related pin $related of $port carries no clock"
    }
    set clock $pin_clock($related)
    if {[get_property [get_ports $port] direction] ne "input"} {
      error "$port has check arcs but is not an input"
    }
    set_input_delay 0 -clock $clock [get_ports $port]
    lappend values [arc_value $port $clock $type $edge]
    unset_input_delay [get_ports $port]
  }
  return $values
}

# underated values must be write_timing_model's own
unset_timing_derate
set tolerance 0.001
set mismatches 0
foreach arc $arcs value [port_values $arcs] {
  lassign $arc index port related type edge written
  if {abs($value - $written) > $tolerance} {
    puts "mismatch $port $related $type $edge view $written recomputed [format %.5f $value]"
    incr mismatches
  }
}
if {$mismatches} {
  error "$mismatches of [llength $arcs] check arcs of $view differ from their recomputed values by more than $tolerance ns"
}
puts "matched [llength $arcs] check arcs of $view within $tolerance ns"

# derated values
source $::env(PLATFORM_DIR)/derate.tcl
foreach arc $arcs value [port_values $arcs] {
  lassign $arc index port related type edge written
  set line [lindex $lines $index]
  set derated [format %.5f $value]
  regsub {"[^"]*"} $line "\"$derated\"" line
  lset lines $index $line
  puts [format "%-20s %-10s %-14s %-4s %9s %9s" $port $related $type $edge $written $derated]
}
set stream [open $view.new w]
puts -nonewline $stream [join $lines \n]
close $stream
file rename -force $view.new $view
