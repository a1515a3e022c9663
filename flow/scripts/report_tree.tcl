source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc

# constraints as sign-off reads them after the tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slack
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 3

# skew as the timer reports it
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# clock pins of registers and memories
# Arrival spread and slew over every flop's clock pin and every SRAM port clock, with the clock gates apart.
proc clock_pin_figures {label pins} {
  set arrivals {}
  set slews {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max]
  }
  if {![llength $arrivals]} {
    puts "clock pins $label: none timed"
    return
  }
  set arrivals [lsort -real $arrivals]
  set slews [lsort -real $slews]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "clock pins %-10s %5d  arrival min %.3f mean %.3f max %.3f spread %.3f  slew max %.3f" $label \
    [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $slews end]]
}

set flop_cells {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend flop_cells $cell
  }
}
set flop_pins [get_pins -quiet -of_objects $flop_cells -filter "is_register_clock==1"]
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*"]
set sram_pins [get_pins -quiet -of_objects $sram_cells -filter "name==A_CLK||name==B_CLK"]
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name=~sg13g2_*lgcp*"]
set gate_pins [get_pins -quiet -of_objects $gate_cells -filter "name==CLK"]
set gate_outputs [get_pins -quiet -of_objects $gate_cells -filter "direction==output"]
clock_pin_figures flops $flop_pins
clock_pin_figures srams $sram_pins
clock_pin_figures gates $gate_pins
clock_pin_figures all [concat $flop_pins $sram_pins]
foreach pin $sram_pins {
  puts [format "  %s arrival %.3f slew %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}

# clock gates' own loads
set largest 0
foreach pin $gate_outputs {
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
  if {$loads > $largest} {
    set largest $loads
  }
}
puts "clock gates [llength $gate_cells], largest fanout $largest"

# slew and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and area
report_design_area
report_cell_usage
