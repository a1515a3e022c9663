source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
read_sdc $::env(ECO_SOURCE_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/derate.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source [file dirname [info script]]/clip_hold_edit.tcl
read_cell_functions $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# routing layers, capacity and clock rule as at global route, without its insertions
source $::env(FASTROUTE_TCL)
unset -nocomplain ::env(MACRO_DIODE_TCL) ::env(PORT_DIODE_TCL) ::env(STACK_CROSSING_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
global_route -start_incremental

# header queue
# Bits 80:77 of an entry were the start index's low bits and are now spare[2:0] and clip_hold. The read mux of
# each bit is found as the first net that the flops of both entries reach.
proc head_net {bit} {
  set reached {}
  foreach entry {0 1} {
    set flop [find_inst "u_header_queue.g_entry\[$entry\].value\[$bit\]\$_DFF_P_"]
    set nets [list [pin_net $flop Q]]
    set front $nets
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $front {
        foreach load [net_loads $net] {
          set inst [$load getInst]
          if {[combinational [[$inst getMaster] getName]]} {
            lappend next [output_net $inst]
          }
        }
      }
      lappend nets {*}$next
      set front $next
    }
    dict set reached $entry [lmap net $nets {$net getName}]
  }
  foreach name [dict get $reached 0] {
    if {$name in [dict get $reached 1]} {
      return [$::eco_block findNet $name]
    }
  }
  error "eco: no read mux of header bit $bit"
}

# polarity of a read mux: 0 where its net carries the bit, 1 where it carries the inverse
proc head_polarity {bit head} {
  set flops {}
  foreach entry {0 1} {
    lappend flops [[pin_net [find_inst "u_header_queue.g_entry\[$entry\].value\[$bit\]\$_DFF_P_"] Q] getName]
  }
  set results {}
  foreach value {0 1} {
    foreach default {0 1} {
      lappend results [expr {[net_value $head [dict create {*}[concat {*}[lmap flop $flops {list $flop $value}]]] $default] ^ $value}]
    }
  }
  if {[lsort -unique $results] ni {0 1}} {
    error "eco: the read mux of header bit $bit depends on more than its entries"
  }
  return [lindex $results 0]
}

# start index arithmetic with bits 3:0 at 0
# The loads of each bit's read mux move to a tie cell of the value that the mux gives for a 0, and every cell
# that the constant decides gives way to a tie of its value.
set heads [dict create]
set polarities [dict create]
foreach bit {77 78 79 80} {
  set head [head_net $bit]
  set polarity [head_polarity $bit $head]
  dict set heads $bit $head
  dict set polarities $bit $polarity
  set loads [net_loads $head]
  set location [centre [lmap load $loads {$load getInst}]]
  set reason "start index bit [expr {$bit - 77}] is 0 in every header"
  set tied [tie $polarity $location $reason]
  foreach load $loads {
    connect [$load getInst] [pin_name $load] $tied
  }
  propagate_constants $tied $polarity $reason
  remove_unloaded $tied "tie left without loads"
}

# spare header bits
# Their read muxes now load nothing, and their entry flops only carry the scan chain.
foreach bit {78 79 80} {
  remove_unloaded [dict get $heads $bit] "read mux of spare header bit $bit"
  foreach entry {0 1} {
    scan_remove [find_inst "u_header_queue.g_entry\[$entry\].value\[$bit\]\$_DFF_P_"] \
      "flop of spare header bit $bit, which no logic reads"
  }
}

# issue_clip
# It joins issue_update on its leaf of the issue clock, in place of the leaf's dummy load, so that the leaf
# keeps its load and has seven clock pins like its neighbours. It follows issue_update in the scan chain.
set update [find_inst {u_sequencer.issue_update$_DFF_P_}]
set leaf [pin_net $update CLK]
set dummy ""
foreach load [net_loads $leaf] {
  if {[string match {sg13g2_inv_*} [[[$load getInst] getMaster] getName]] && [output_net [$load getInst]] eq "NULL"} {
    set dummy [$load getInst]
  }
}
if {$dummy eq ""} {
  error "eco: the leaf [$leaf getName] of issue_update has no dummy load"
}
remove_cell $dummy "dummy load of the issue clock leaf, replaced by the clock pin of issue_clip"
set clip_hold [dict get $heads 77]
if {[dict get $polarities 77]} {
  set clip_hold [add_gate u_sequencer.clip_hold_inverter sg13g2_inv_1 [list A $clip_hold] \
    "the read mux of bit 77 gives the inverse of clip_hold"]
}
set clip [add_flop {u_sequencer.issue_clip$_DFF_P_} $update $leaf $clip_hold issue_clip \
  "issue_clip: the header's clip_hold bit at each pass start"]
scan_insert $clip $update

# rail compare ahead of update_enable and the error
# Each error bit's register takes its source gated by the net that blocks the update (the inverse of
# issue_update and source_valid). A copy of the bit's last gate with that input at 0 gives the source bit.
# The net's driver then feeds a gate that also blocks the update when issue_clip is set and the source's
# I or Q is at -2048 or 2047.
set enable_flop [find_inst {u_loop_state.update_enable$_DFF_P_}]
set inverter [pin_source [$enable_flop findITerm D]]
if {![string match {sg13g2_inv_*} [[$inverter getMaster] getName]]} {
  error "eco: update_enable is not loaded through an inverter"
}
set blocked [unbuffered [pin_net $inverter A]]
set tree [lmap net [buffer_tree $blocked] {$net getName}]

set sources {}
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [find_inst "u_loop_state.error\[$bit\]\$_SDFF_PN0_"]
  set gate [pin_source [$flop findITerm D]]
  set fixed {}
  set free {}
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getNet] getName] in $tree} {
      dict set fixed [pin_name $iterm] 0
    } else {
      dict set free [pin_name $iterm] [$iterm getNet]
    }
  }
  if {[dict size $fixed] != 1} {
    error "eco: the last gate of error\[$bit\] has [dict size $fixed] inputs from the update block"
  }
  lassign [matching_cell [[$gate getMaster] getName] $fixed] master pins
  set cell [add_cell "u_loop_state.clip_source_$bit" $master [$gate getLocation] "source bit $bit of the error"]
  foreach {pin source_pin} $pins {
    connect $cell $pin [with_room [dict get $free $source_pin]]
  }
  set source [new_net "u_loop_state.clip_source\[$bit\]"]
  connect $cell [lindex $::cell_outputs($master) 0] $source
  lappend sources $source
}

# a 12-bit half at a rail: bits 10:0 all 1 with bit 11 at 0, or all 0 with bit 11 at 1
proc rail {half bits} {
  set stem "u_loop_state.clip_rail_$half"
  set and_low [add_gate ${stem}_ones_low sg13g2_and4_1 [list A [lindex $bits 0] B [lindex $bits 1] \
    C [lindex $bits 2] D [lindex $bits 3]] "rail compare"]
  set and_middle [add_gate ${stem}_ones_middle sg13g2_and4_1 [list A [lindex $bits 4] B [lindex $bits 5] \
    C [lindex $bits 6] D [lindex $bits 7]] "rail compare"]
  set and_high [add_gate ${stem}_ones_high sg13g2_and3_1 [list A [lindex $bits 8] B [lindex $bits 9] \
    C [lindex $bits 10]] "rail compare"]
  set ones [add_gate ${stem}_ones sg13g2_and3_1 [list A $and_low B $and_middle C $and_high] "rail compare"]
  set nor_low [add_gate ${stem}_zeros_low sg13g2_nor4_1 [list A [lindex $bits 0] B [lindex $bits 1] \
    C [lindex $bits 2] D [lindex $bits 3]] "rail compare"]
  set nor_middle [add_gate ${stem}_zeros_middle sg13g2_nor4_1 [list A [lindex $bits 4] B [lindex $bits 5] \
    C [lindex $bits 6] D [lindex $bits 7]] "rail compare"]
  set nor_high [add_gate ${stem}_zeros_high sg13g2_nor3_1 [list A [lindex $bits 8] B [lindex $bits 9] \
    C [lindex $bits 10]] "rail compare"]
  set zeros [add_gate ${stem}_zeros sg13g2_and3_1 [list A $nor_low B $nor_middle C $nor_high] "rail compare"]
  return [add_gate $stem sg13g2_mux2_1 [list S [lindex $bits 11] A0 $ones A1 $zeros] "rail compare"]
}

set rail_i [rail i [lrange $sources 12 23]]
set rail_q [rail q [lrange $sources 0 11]]
set clip_n [add_gate u_loop_state.clip_held_n sg13g2_o21ai_1 [list A1 $rail_i A2 $rail_q B1 [pin_net $clip Q]] \
  "no update from an error at a rail while issue_clip is set"]

set driver [net_driver $blocked]
set raw [new_net u_loop_state.update_blocked_raw]
connect [$driver getInst] [pin_name $driver] $raw
set block_gate [add_cell u_loop_state.clip_block sg13g2_nand2b_1 [[$driver getInst] getLocation] \
  "blocks the update on a clipped source"]
connect $block_gate A_N $raw
connect $block_gate B $clip_n
connect $block_gate Y $blocked

# placement of the new cells
global_connect
legalize_new
check_placement -verbose
report_edits $::env(REPORTS_DIR)/clip_hold_cells.rpt

# new paths on global-route estimates
reroute_touched
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_pins u_sequencer.issue_clip\$_DFF_P_/D] -path_delay min_max -format full_clock_expanded
report_checks -through [get_pins u_loop_state.clip_block/Y] -path_delay min_max

# detailed route around the held clock trunk
source [file dirname [info script]]/../flow/scripts/trunk_hold.tcl
set held [trunk_held]
set copies [trunk_to_special $held clip_hold]
set route_args [list -output_drc $::env(REPORTS_DIR)/clip_hold_route_drc.rpt -droute_end_iter 64 -verbose 1]
route_around_trunk $held $copies $route_args clip_hold
if {[check_antennas]} {
  puts "eco: antenna violations left"
}
if {![design_is_routed -verbose]} {
  error "eco: design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
