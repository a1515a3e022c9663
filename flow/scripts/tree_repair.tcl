set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock buffers along the tree, from the leaves up
source $::env(TREE_PLACE_TCL)
puts "clock buffers moved along the tree: [place_clock_buffers $block 0]"

# clock gates beside their branch
# A gate drives one buffer, the root of its branch, which the tree builder puts amid the branch's loads. A
# gate left more than 30 um away drives that wire itself, and sg13g2_slgcp_1 then gives its buffer nearly
# 0.5 ns of slew at the slow corner. Such a gate is moved beside its buffer.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [[lindex $loads 0] getLocation] x y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > 30 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "clock gates moved to their branch: $moved"
detailed_placement
estimate_parasitics -placement

# constraints with the built tree
# SDC_FILE is unset in this stage, so the path comes as TREE_SDC_FILE.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sg13g2_buf_8 repeaters at even steps on the line from a net's nearest cell to an input that stands more than
# 250 um away, so that no clock wire is longer than that
proc repeat_clock_input {block iterm net} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] to_x to_y
  set distance ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq [$iterm getInst]} {
      continue
    }
    lassign [[$other getInst] getLocation] x y
    set d [expr {abs($x - $to_x) + abs($y - $to_y)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set from_x $x
      set from_y $y
    }
  }
  set steps [expr {$distance eq "" ? 1 : int(ceil($distance / (250.0 * $dbu)))}]
  set name [[$iterm getInst] getName]
  set input_net $net
  for {set k 1} {$k < $steps} {incr k} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_repeater$k]
    set repeater_net [odb::dbNet_create $block ${name}_repeater${k}_net]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $input_net
    [$repeater findITerm X] connect $repeater_net
    $repeater setLocation [expr {$from_x + ($to_x - $from_x) * $k / $steps}] \
      [expr {$from_y + ($to_y - $from_y) * $k / $steps}]
    $repeater setPlacementStatus PLACED
    set input_net $repeater_net
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $input_net
  return [expr {$distance eq "" ? 0 : $distance / $dbu}]
}

# SRAM clocks ahead of their read registers
# The tree builder hangs the SRAMs on the clock gates' tree, behind the registers that take their read data.
# Each SRAM's two clock pins get a buffer of their own beside them, driven from the nearest net of the ungated
# tree (named after clk or clk_regs) whose driver switches 0.25 to 0.5 ns before the earliest of those
# registers and that has room for one more load under the fanout limit of 8. The buffer keeps the pins' slew
# near that of a flop, and puts the SRAM within 0.35 ns of its read registers, inside the skew target.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(leaf_|[0-9]+_|_f_)*(clk|clk_regs)$} [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
  if {$arrival ne ""} {
    lappend taps [list [$output getNet] $arrival]
  }
}
set sram_taps {}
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

  # buffer spot 15 um outside the clock pins' edge
  set pin_x 0
  foreach pin_name {A_CLK B_CLK} {
    lassign [[$sram_inst findITerm $pin_name] getAvgXY] found x y
    incr pin_x $x
    set pin_y $y
  }
  set pin_x [expr {$pin_x / 2}]
  if {$pin_y > ([[$sram_inst getBBox] yMin] + [[$sram_inst getBBox] yMax]) / 2} {
    set buffer_y [expr {$pin_y + 15 * $dbu}]
  } else {
    set buffer_y [expr {$pin_y - 15 * $dbu}]
  }

  # nearest tap, counted from the spot to the nearest cell on the tap's net
  # The SRAM's origin lies at the far edge from the pins of a mirrored macro: counted from there, u_coef_even
  # took a tap 480 um from its buffer, and the wire gave 0.867 ns of slew at the slow corner (release 1.1).
  set best ""
  foreach tap $taps {
    lassign $tap net arrival
    if {$arrival > $target - 0.25 || $arrival < $target - 0.5 || [llength [$net getITerms]] > 8} {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set d [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "[get_full_name $sram]: no clock tap for a target of $target"
    continue
  }
  lappend sram_taps [list $sram_inst $best $target $pin_x $buffer_y]
}

# The timer reads no arrival once a buffer is in, so the taps are all chosen before the first goes in.
foreach sram_tap $sram_taps {
  lassign $sram_tap sram_inst best target pin_x buffer_y
  set sram_name [$sram_inst getName]
  set buffer_name "[string map {/ _ . _} $sram_name]_clkbuf"
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$sram_inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $buffer_net
  }

  # insert_buffer stops here with EST-0104, so the buffers go in by the database
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set length [repeat_clock_input $block [$buffer findITerm A] $best]
  puts [format "%s: clock from %s by %s over %d um, read registers from %s" $sram_name [$best getName] $buffer_name \
    $length $target]
}

# clock buffers over the fanout limit
# The tree builder leaves a few root buffers of gated branches with 16 loads, against the kit's limit of 8. Each
# such buffer gets a twin of the same size from the same input, which takes the half of the loads east of
# their median.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output_net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set twin_name "[$inst getName]_twin"
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  $twin_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin getFirstOutput] connect $twin_net
  set sum_x 0
  set sum_y 0
  set half [lrange $loads [expr {[llength $loads] / 2}] end]
  foreach load $half {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $twin setPlacementStatus PLACED
  incr split
}
puts "clock buffers split: $split"

# leaf buffers with spread loads
# Placement spreads a few gated groups, such as the sequencer's write registers, over the partition, and
# the tree builder's one leaf buffer then drives flops up to 800 um apart: 208 ps of slew at their clock
# pins at the typical corner against 150 (run e3). A leaf whose loads span more than 400 um, half the
# perimeter of their box, gets a twin on the same input. The loads are cut at the widest gap along the
# longer side of the box, and each buffer goes to the middle of its own group. A leaf whose input net is at
# the fanout limit keeps its loads. The twin's input wire can then run 500 um (0.553 ns of slew at the slow
# corner, release 1.1), so it gets repeaters like an SRAM's buffer.
set leaves_split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output_net [[$inst getFirstOutput] getNet]
  set loads {}
  set leaf 1
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {buf|lgcp|dlygate} [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 400 * $dbu} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[llength [$input_net getITerms]] > 8} {
    puts "[$inst getName]: loads span [expr {($width + $height) / $dbu}] um, input net at the fanout limit"
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 1
  set widest 0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set twin_name "[$inst getName]_near"
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  $twin_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin getFirstOutput] connect $twin_net
  foreach {group buffer} [list [lrange $loads 0 [expr {$cut - 1}]] $inst [lrange $loads $cut end] $twin] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      if {$buffer eq $twin} {
        $iterm disconnect
        $iterm connect $twin_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  repeat_clock_input $block [$twin findITerm A] $input_net
  incr leaves_split
}
puts "leaf buffers split: $leaves_split"

# scan chains in clock-tree order
source $::env(SCAN_REORDER_TCL)
reorder_scan_chains [[$block findBTerm clk] getNet]

# buffers on scan ports
puts "scan port buffers: [buffer_scan_ports $block]"
global_connect
detailed_placement
estimate_parasitics -placement

# clock arrivals balanced to the latest register
source $::env(TREE_BALANCE_TCL)
set clock_root [[$block findBTerm clk] getNet]
balance_tree $clock_root [latest_register_arrival $clock_root]
detailed_placement
global_connect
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
