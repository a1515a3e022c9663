set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock buffers beside their loads
# The tree builder drops some buffers on the SRAM stack, and legalisation then moves them to its far side, up
# to 700 um from their sinks. A buffer more than 100 um from the middle of its loads is moved there first.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > 100 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "clock buffers moved to their loads: $moved"
detailed_placement

# constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes as TREE_SDC_FILE.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks ahead of their read registers
# The tree builder hangs the SRAMs on the clock gates' tree, behind the registers that take their read data.
# Each SRAM's clock pins move to the nearest net of the ungated tree (named after clk or clk_regs) whose driver
# switches 0.1 to 0.6 ns before the earliest of those registers, and that has room for two more loads under the
# fanout limit of 8.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(leaf_|[0-9]+_|_f_)*(clk|clk_regs)$} [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  if {$arrival ne ""} {
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $arrival $x $y]
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"] {
  set sram_inst [$block findInst [get_full_name $sram]]
  set readers [get_fanout -from [get_pins -of_objects $sram -filter "direction==output"] -endpoints_only -only_cells \
    -flat]
  set target ""
  foreach clock_pin [get_pins -of_objects $readers -filter "is_register_clock==1"] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$target eq "" || $arrival < $target} {
      set target $arrival
    }
  }
  lassign [$sram_inst getLocation] sram_x sram_y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$arrival > $target - 0.1 || $arrival < $target - 0.6 || [llength [$net getITerms]] > 7} {
      continue
    }
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "[get_full_name $sram]: no clock tap for a target of $target"
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$sram_inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $best
  }
  puts "[get_full_name $sram]: clock from [$best getName], read registers from $target"
}
estimate_parasitics -placement

# slew and fanout of data nets, then setup and hold at slow and fast
repair_design_helper
repair_timing_helper
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
