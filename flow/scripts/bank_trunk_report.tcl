source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set block [ord::get_db_block]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not $corner"
}

# parasitics of the global route where the stage has one, else of placement
# The route stage writes one file for each of its corners, slow and fast. The kit has one set of layer RC for
# every corner, so the typical corner reads the slow file. Clock nets above the last buffer level are
# estimated on Metal4 and Metal5, where they will be routed.
proc read_parasitics {} {
  if {[string match 5_* $::env(CHECK_STAGE)]} {
    set spef $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_$::env(CORNERS).spef
    if {![file exists $spef]} {
      set spef $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_slow.spef
    }
    read_spef $spef
  } else {
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
  }
}
read_parasitics

# constraints as sign-off reads them after the tree
# The port budgets follow the clock arrival when the SDC is read, and its loads need the parasitics again.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
read_parasitics
puts "corner $corner, stage $::env(CHECK_STAGE)"

# slack
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc pin_figures {label pins} {
  if {![llength $pins]} {
    error "no $label clock pins"
  }
  set arrivals {}
  set slews {}
  foreach pin $pins {
    lappend arrivals [arrival_of $pin]
    lappend slews [get_property $pin slew_max]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  puts [format "%-12s %5d  arrival min %.3f mean %.3f max %.3f spread %.3f  slew max %.3f" $label \
    [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex [lsort -real $slews] end]]
}

# partition clock pins
# The partition's own tree comes on top of these arrivals.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match clk_trunk* [$net getName]]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend partition_pins $pin
      puts [format "partition pin %-16s arrival %.3f slew %.3f" [get_full_name $pin] [arrival_of $pin] \
        [get_property $pin slew_max]]
    }
  }
}
if {[llength $partition_pins] != 4} {
  error "[llength $partition_pins] partition clock pins on the trunk"
}
pin_figures partitions $partition_pins

# registers inside the partitions, from the view's clock tree paths at this corner
# On the slow corner a given ENGINE_INSERTION_DELAY stands in for the latest, as in the tree's balance.
set master [[[sta::sta_to_db_pin [lindex $partition_pins 0]] getInst] getMaster]
set tree {}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set file [open $lib]
  set text [read $file]
  close $file
  if {[regexp "cell *\\(\"?[$master getName]\"?\\)" $text]} {
    foreach side {min max} {
      set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
      if {[regexp $pattern $text -> value]} {
        dict set tree $side $value
      }
    }
  }
}
if {$corner eq "slow" && $::env(ENGINE_INSERTION_DELAY) ne ""} {
  dict set tree max $::env(ENGINE_INSERTION_DELAY)
}
if {[dict exists $tree min] && [dict exists $tree max]} {
  set early 1e9
  set late 0.0
  foreach pin $partition_pins {
    set early [expr {min($early, [arrival_of $pin])}]
    set late [expr {max($late, [arrival_of $pin])}]
  }
  puts [format "partition registers from %.3f to %.3f ns, own tree %.3f to %.3f ns" \
    [expr {$early + [dict get $tree min]}] [expr {$late + [dict get $tree max]}] [dict get $tree min] \
    [dict get $tree max]]
} else {
  puts "partition registers: no clock tree paths in the [$master getName] view at $corner"
}

# hub branch, from the clock port to the tap of the hub's own tree
set tap [[[$block findNet clk_hub] getFirstOutput] getInst]
set tap_pin [get_pins [$tap getName]/X]
puts [format "hub branch %.3f ns to %s, slew %.3f" [arrival_of $tap_pin] [get_full_name $tap_pin] \
  [get_property $tap_pin slew_max]]

# hub registers, memories and clock gates
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    lappend sram_pins $pin
  } elseif {![string match pcc_engine $cell]} {
    lappend flop_pins $pin
  }
}
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~sg13g2_*lgcp*" *] -filter "name==CLK"]
set core_gates {}
foreach pin $gate_pins {
  if {[lsearch -exact [get_property [get_property $pin clocks] full_name] core_clk] >= 0} {
    lappend core_gates $pin
  }
}
pin_figures "hub flops" $flop_pins
pin_figures "hub srams" $sram_pins
pin_figures "hub gates" $core_gates

# memory clocks against the registers that take their read data
# A memory's clock should switch no later than those registers.
foreach sram [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*" *] {
  set readers [get_fanout -from [get_pins -of_objects $sram -filter "direction==output"] -endpoints_only -only_cells \
    -flat]
  set first ""
  foreach pin [get_pins -quiet -of_objects $readers -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && ($first eq "" || $arrival < $first)} {
      set first $arrival
    }
  }
  foreach pin [get_pins -of_objects $sram -filter "is_register_clock==1"] {
    puts [format "  %-28s arrival %.3f slew %.3f, first read register %s" [get_full_name $pin] [arrival_of $pin] \
      [get_property $pin slew_max] [expr {$first eq "" ? "none" : [format %.3f $first]}]]
  }
}

# every register and memory clock of core_clk, the partitions' registers by their tree paths
if {[info exists early]} {
  set flat_early [expr {$early + [dict get $tree min]}]
  set flat_late [expr {$late + [dict get $tree max]}]
  foreach pin [concat $flop_pins $sram_pins] {
    set flat_early [expr {min($flat_early, [arrival_of $pin])}]
    set flat_late [expr {max($flat_late, [arrival_of $pin])}]
  }
  puts [format "all core_clk registers from %.3f to %.3f ns, spread %.3f" $flat_early $flat_late \
    [expr {$flat_late - $flat_early}]]
}

set ring_flops [all_registers -clock ring_clk -edge_triggered -clock_pins]
pin_figures "ring flops" $ring_flops

# slew over the trunk and over every clock pin
# Trunk nets are those of the routing rule: above the last buffer level.
source $::env(PLATFORM_DIR)/clock_rule.tcl
proc worst_slew {nets} {
  set worst 0.0
  set where ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}
set trunk_nets [clock_trunk_nets]
set own_trunk {}
foreach net $trunk_nets {
  if {[regexp {^clk_(trunk|hub|pad)} [$net getName]]} {
    lappend own_trunk $net
  }
}
puts [format "trunk slew, %d nets from the port: %.3f at %s" [llength $own_trunk] {*}[worst_slew $own_trunk]]
puts [format "trunk slew, all %d nets of the trunk rule: %.3f at %s" [llength $trunk_nets] \
  {*}[worst_slew $trunk_nets]]
puts [format "clock slew, every pin of %d clock nets: %.3f at %s" [llength [sta::find_all_clk_nets]] \
  {*}[worst_slew [sta::find_all_clk_nets]]]
set flop_slew 0.0
foreach pin [concat $flop_pins $ring_flops] {
  set flop_slew [expr {max($flop_slew, [get_property $pin slew_max])}]
}
puts [format "register clock-pin slew, worst: %.3f" $flop_slew]

# trunk wiring of the global route, by layer
# Guides below Metal4 are the vias down to the buffers' and partitions' pins.
if {[string match 5_* $::env(CHECK_STAGE)]} {
  set names {}
  foreach net $trunk_nets {
    dict set names [$net getName] 1
  }
  set file [open $::env(RESULTS_DIR)/route.guide]
  set net ""
  set lengths {}
  set rules {}
  while {[gets $file line] >= 0} {
    if {$line eq "(" || $line eq ""} {
      continue
    }
    if {$line eq ")"} {
      set net ""
      continue
    }
    if {[llength $line] == 1} {
      set net [expr {[dict exists $names $line] ? $line : ""}]
      continue
    }
    if {$net ne ""} {
      lassign $line x0 y0 x1 y1 layer
      dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  close $file
  dict for {layer length} $lengths {
    puts [format "trunk guides on %-8s %10.1f um" $layer [ord::dbu_to_microns $length]]
  }
  foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    dict incr rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  }
  puts "trunk nets by rule: $rules"
}

# slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and area
report_design_area
