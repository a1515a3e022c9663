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
set existing_insts [lmap inst [$eco_block getInsts] {$inst getName}]
set existing_nets [lmap net [$eco_block getNets] {$net getName}]

# a net of the same signal with room for one more load, near a place
# Where the net is full, the net of its buffer tree whose driver is nearest takes the load. The tree of scan_en
# spans the outline, and the first of its nets with room is the one at the scan_en pin: taken by the tree's order,
# it gave the scan enable buffer of the new flops 1.12 ns of slew, 3,300 um off.
proc nearest_room {net location} {
  if {[llength [net_loads $net]] < 8} {
    return $net
  }
  lassign $location x y
  set best ""
  foreach candidate [lrange [buffer_tree [unbuffered $net]] 1 end] {
    if {[llength [net_loads $candidate]] >= 8} {
      continue
    }
    lassign [[[net_driver $candidate] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return [with_room $net]
  }
  return $best
}

# the leaf's dummy load, if it has one
proc dummy_load {leaf} {
  foreach load [net_loads $leaf] {
    set inst [$load getInst]
    if {[string match {sg13g2_inv_*} [[$inst getMaster] getName]] && [output_net $inst] eq "NULL"} {
      return $inst
    }
  }
  return ""
}

# the leaf of a clock tree nearest to a place that has room for one more clock pin
# Where every leaf has six, a leaf's dummy load gives way to the new pin, which keeps the leaf's load. Where no
# leaf has a dummy load either, a leaf takes a seventh flop, as some leaves of release 1.9 carry.
proc free_leaf {nets location} {
  lassign $location x y
  foreach rule {room dummy seventh} {
    set best ""
    foreach net [lsort -unique $nets] {
      if {$rule eq "room" && [llength [net_loads $net]] >= 6} {
        continue
      }
      if {$rule eq "dummy" && [dummy_load $net] eq ""} {
        continue
      }
      if {$rule eq "seventh" && [llength [net_loads $net]] >= 7} {
        continue
      }
      lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$rule eq "dummy"} {
      remove_cell [dummy_load $best] "dummy load of the clock leaf [$best getName], replaced by a new clock pin"
    }
    return $best
  }
  error "eco: no clock leaf with room for a pin"
}

# flops of u_loopstate_store
set cleared [find_inst {u_loopstate_store/cleared$_DFF_PN0_}]
set command_gate [find_inst {u_loopstate_store/u_command_gate.u_cell}]
set anchor [$command_gate getLocation]
set reset [pin_net $cleared RESET_B]
set test_enable [pin_net $command_gate SCE]

# CONFIG bit 5 of pairs 16 to 47: 32 flops under their own clock gate
# The gate takes the clock where the command gate does, behind the same balancing delay. It drives one
# buffer, which drives six leaf buffers of at most six flops each.
set clip_gate [add_cell {u_loopstate_store/u_clip_gate.u_cell} sg13g2_slgcp_1 $anchor "clock gate of clip_hold"]
connect $clip_gate CLK [pin_net $command_gate CLK]
connect $clip_gate SCE [nearest_room $test_enable $anchor]
set clip_clk [new_net {u_loopstate_store/clip_clk}]
connect $clip_gate GCLK $clip_clk
set root [add_cell {clkbuf_0_u_loopstate_store/clip_clk} sg13g2_buf_8 $anchor "root buffer of the clip_hold clock"]
connect $root A $clip_clk
set root_net [new_net {clknet_0_u_loopstate_store/clip_clk}]
connect $root X $root_net

# the place of a net's driver, or the fallback for a net without one
proc near_driver {net fallback} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return $fallback
  }
  return [[$driver getInst] getLocation]
}

# reset and scan enable of the new flops, each from a buffer of its own beside the driver of the net it joins
set reset_source [nearest_room $reset $anchor]
set reset_buffer [add_cell {u_loopstate_store/clip_hold_reset_buffer} sg13g2_buf_2 [near_driver $reset_source $anchor] \
  "reset of the new flops"]
connect $reset_buffer A $reset_source
set clip_reset [new_net {u_loopstate_store/clip_hold_reset}]
connect $reset_buffer X $clip_reset
set scan_source [nearest_room [pin_net $cleared SCE] $anchor]
set scan_buffer [add_cell {u_loopstate_store/clip_hold_scan_buffer} sg13g2_buf_2 [near_driver $scan_source $anchor] \
  "scan enable of the new flops"]
connect $scan_buffer A $scan_source
set clip_scan [new_net {u_loopstate_store/clip_hold_scan_enable}]
connect $scan_buffer X $clip_scan

# flops in six groups around the command gate, each group beside its leaf buffer
set dbu [$eco_block getDbUnitsPerMicron]
set clip_flops [dict create]
lassign $anchor anchor_x anchor_y
for {set group 0} {$group < 6} {incr group} {
  set location [list [expr {$anchor_x + (($group % 3) - 1) * 30 * $dbu}] [expr {$anchor_y + (($group / 3) * 2 - 1) * 12 * $dbu}]]
  set leaf [add_cell "clkbuf_1_${group}__f_u_loopstate_store/clip_clk" sg13g2_buf_8 $location \
    "leaf buffer of the clip_hold clock"]
  connect $leaf A $root_net
  set leaf_net [new_net "clknet_1_${group}__leaf_u_loopstate_store/clip_clk"]
  connect $leaf X $leaf_net
  for {set pair [expr {16 + $group}]} {$pair < 48} {incr pair 6} {
    set name "u_loopstate_store/clip_hold\[$pair\]\$_DFFE_PN0P_"
    set flop [add_cell $name sg13g2_sdfrbpq_1 $location "clip_hold\[$pair\]: CONFIG bit 5 of pair $pair"]
    connect $flop CLK $leaf_net
    connect $flop RESET_B $clip_reset
    connect $flop SCE $clip_scan
    connect $flop Q [new_net "u_loopstate_store/clip_hold\[$pair\]"]
    dict set clip_flops $pair $flop
  }
}

# the clip bit beside the command, the access and the read data
# Each flop is clocked like the registers that it travels with: the command gate, the plain clock and the data
# gate. A leaf's dummy load gives way where every leaf of that clock has six flops.
proc gate_leaves {gate} {
  set leaves {}
  foreach net [buffer_tree [pin_net $gate GCLK]] {
    foreach load [net_loads $net] {
      if {[pin_name $load] eq "CLK" && ![string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# The plain leaves are those of the store's kind registers, since a leaf of the hub's clock near the store was
# clocked 1.3 ns before the mean and broke the port skew of shift mode.
set plain_leaves {}
foreach stage {access data} {
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend plain_leaves [pin_net [find_inst "u_loopstate_store/${stage}_kind\[$bit\]\$_DFF_PN0_"] CLK]
  }
}
set data_gate [find_inst {u_loopstate_store/u_data_gate.u_cell}]
set pipeline [dict create]
foreach {stage leaves} [list command [gate_leaves $command_gate] access $plain_leaves data [gate_leaves $data_gate]] {
  set leaf [free_leaf $leaves $anchor]
  set name "u_loopstate_store/${stage}_clip\$_DFF_P_"
  set flop [add_cell $name sg13g2_sdfrbpq_1 [[[net_driver $leaf] getInst] getLocation] \
    "${stage}_clip: clip bit of the granted pair at the $stage stage"]
  connect $flop CLK $leaf
  connect $flop RESET_B [tie 1 $anchor "reset pin of ${stage}_clip"]
  connect $flop SCE $clip_scan
  connect $flop Q [new_net "u_loopstate_store/${stage}_clip"]
  dict set pipeline $stage $flop
}
connect [dict get $pipeline access] D [pin_net [dict get $pipeline command] Q]
connect [dict get $pipeline data] D [pin_net [dict get $pipeline access] Q]

# ring read-back of bit 5
# The driver of loop_read_data[5] now feeds the new logic, which drives the net.
set read_data [find_net {loop_read_data[5]}]
set read_driver [net_driver $read_data]
set read_data_old [new_net {u_loopstate_store/read_data_old[5]}]
connect [$read_driver getInst] [pin_name $read_driver] $read_data_old

# bit 63 of the merged word, which slot 0 takes from the ring on a CONFIG write
set merged_flop [find_inst {u_loopstate_store/merged[63]$_DFF_P_}]

# the new logic, mapped by Yosys from eco/clip_hold_bank_logic.v
# Each input net of the top reaches it through a buffer of its own beside the net's driver, so that no net of
# the top gains more than one load and a short stub. Outputs drive the nets above.
set ports [dict create read_data_old $read_data_old merge_old [pin_net $merged_flop D] \
  state_request [find_net state_request] word_clip [find_net {state_data[63]}]]
set direct [dict create rst_n $clip_reset data_clip [pin_net [dict get $pipeline data] Q]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports "grant_kind\[$bit\]" [pin_net [find_inst "u_loopstate_store/command_kind\[$bit\]\$_DFF_P_"] D]
  dict set ports "data_kind\[$bit\]" [pin_net [find_inst "u_loopstate_store/data_kind\[$bit\]\$_DFF_PN0_"] Q]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports "ring_field\[$bit\]" [find_net "loop_field\[$bit\]"]
  dict set ports "breach_slot\[$bit\]" [pin_net [find_inst "u_loopstate_store/breach_slot\[$bit\]\$_DFF_P_"] Q]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set ports "ring_pair\[$bit\]" [find_net "loop_pair\[$bit\]"]
  dict set ports "state_pair\[$bit\]" [find_net "header_pair\[$bit\]"]
}
dict set ports ring_data [find_net {access_data[5]}]
for {set pair 16} {$pair < 48} {incr pair} {
  dict set direct "clip_hold\[$pair\]" [find_net "u_loopstate_store/clip_hold\[$pair\]"]
}
set outputs [dict create clip_enable "" command_clip_next "" merge_next "" config_clip "" read_data $read_data]
for {set pair 16} {$pair < 48} {incr pair} {
  dict set outputs "clip_hold_next\[$pair\]" ""
}

set file [open $::env(CLIP_HOLD_LOGIC)]
set netlist [read $file]
close $file
set logic_nets [dict create]
proc logic_net {name} {
  if {[dict exists $::outputs $name]} {
    if {[dict get $::outputs $name] eq ""} {
      dict set ::outputs $name [new_net "u_loopstate_store/clip_logic_$name"]
    }
    return [dict get $::outputs $name]
  }
  if {[dict exists $::direct $name]} {
    return [dict get $::direct $name]
  }
  if {[dict exists $::ports $name]} {
    if {![dict exists $::logic_nets $name]} {
      set source [nearest_room [dict get $::ports $name] $::anchor]
      set location $::anchor
      if {[net_driver $source] ne "NULL"} {
        set location [[[net_driver $source] getInst] getLocation]
      }
      set buffer [add_cell [new_name u_loopstate_store/clip_input] sg13g2_buf_2 $location "input buffer of the new logic"]
      connect $buffer A $source
      set net [new_net "u_loopstate_store/clip_logic_$name"]
      connect $buffer X $net
      dict set ::logic_nets $name $net
    }
    return [dict get $::logic_nets $name]
  }
  if {![dict exists $::logic_nets $name]} {
    dict set ::logic_nets $name [new_net "u_loopstate_store/clip_net$name"]
  }
  return [dict get $::logic_nets $name]
}

set logic_cells {}
foreach {match master instance body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set cell [add_cell "u_loopstate_store/clip_logic$instance" $master $anchor "new logic of clip hold"]
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    connect $cell $pin [logic_net [string trim $net_name]]
  }
  lappend logic_cells $cell
}
if {[regexp {assign|1'b} $netlist]} {
  error "eco: the mapped logic has an assignment or a constant, which this script does not place"
}
puts "eco: [llength $logic_cells] cells of the new logic"

connect $clip_gate GATE [dict get $outputs clip_enable]
dict for {pair flop} $clip_flops {
  connect $flop D [dict get $outputs "clip_hold_next\[$pair\]"]
}
connect [dict get $pipeline command] D [dict get $outputs command_clip_next]
connect $merged_flop D [dict get $outputs merge_next]

# header_config[5] in u_scheduler, on a leaf of the config clock
set config_neighbour [find_inst {u_scheduler/header_config[4]$_DFF_P_}]
set config_clock_leaves {}
foreach inst [$eco_block getInsts] {
  if {[string first [odb_name {u_scheduler/header_config[}] [$inst getName]] == 0
      && ![combinational [[$inst getMaster] getName]]} {
    lappend config_clock_leaves [pin_net $inst CLK]
  }
}
set config_clk_leaf [free_leaf $config_clock_leaves [$config_neighbour getLocation]]
set header_flop [add_flop {u_scheduler/header_config[5]$_DFF_P_} $config_neighbour $config_clk_leaf \
  [dict get $outputs config_clip] {header_payload[77]} "header_config\[5\]: clip hold of the header, payload bit 77"]

# link word bit 77 in u_distribution
# It takes the place of the tie cell on u_engine0's dist_in_data[77], and clears like its neighbours outside
# headers.
set neighbour [find_inst {u_distribution/link_word[76]$_SDFF_PN0_}]
set link_gate_before [pin_source [$neighbour findITerm D]]
# The clear is taken from the net of its buffer tree nearest to the gate, because the branch with the fewest loads
# lay far off and reached 1.02 ns of slew.
set link_clear ""
lassign [$link_gate_before getLocation] gate_x gate_y
foreach net [buffer_tree [unbuffered [pin_net $link_gate_before A]]] {
  if {[llength [net_loads $net]] >= 8} {
    continue
  }
  lassign [near_driver $net [$link_gate_before getLocation]] driver_x driver_y
  set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
  if {$link_clear eq "" || $distance < $link_distance} {
    set link_clear $net
    set link_distance $distance
  }
}
if {$link_clear eq ""} {
  error "eco: every net of the link's clear has eight loads"
}
set link_d [add_gate {u_distribution/clip_hold_link_gate} sg13g2_nor2b_1 \
  [list A $link_clear B_N [find_net {header_payload[77]}]] "clears payload bit 77 outside headers" \
  [$link_gate_before getLocation]]
set link_leaves {}
foreach inst [$eco_block getInsts] {
  if {[string first [odb_name {u_distribution/link_word[}] [$inst getName]] == 0
      && ![combinational [[$inst getMaster] getName]]} {
    lappend link_leaves [pin_net $inst CLK]
  }
}
set link_leaf [free_leaf $link_leaves [$neighbour getLocation]]
set engine_pin [[find_inst u_engine0] findITerm {dist_in_data[77]}]
set link_net [$engine_pin getNet]
set link_tie [[net_driver $link_net] getInst]
remove_cell $link_tie "tie of dist_in_data\[77\] of u_engine0, replaced by the link flop of clip hold"
# The patched link_word has a register for bit 77, so the registers of message bits 81 and up move one index
# up, as they are named in the patched synthesis.
for {set index 96} {$index >= 77} {incr index -1} {
  set prefix [odb_name "u_distribution/link_word\[$index\]"]
  set found 0
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix\$" $name] == 0 && ![combinational [[$inst getMaster] getName]]} {
      set suffix [string range $name [string length $prefix] end]
      rename_cell $inst "[odb_name "u_distribution/link_word\[[expr {$index + 1}]\]"]$suffix" \
        "register of message bit [expr {$index + 4}], one index up in the patched link_word"
      incr found
    }
  }
  if {$found != 1} {
    error "eco: $found registers of link_word\[$index\]"
  }
}
set link_flop [add_cell {u_distribution/link_word[77]$_SDFF_PN0_} [[$neighbour getMaster] getName] \
  [$neighbour getLocation] "link_word\[77\]: clip hold on the eastward link"]
connect $link_flop CLK $link_leaf
connect $link_flop D $link_d
connect $link_flop Q $link_net
connect $link_flop RESET_B [tie 1 [$neighbour getLocation] "reset pin of the link flop"]

# scan: the store's new flops after cleared, header_config[5] after header_config[4], the link flop after
# link_word[76]
set previous $cleared
set order [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} [concat [dict values $clip_flops] [dict values $pipeline]]]
foreach flop $order {
  scan_insert $flop $previous
  set previous $flop
}

# The chain leaves cleared, a flop of drive 1 on a loaded net, through a buffer beside it. Without it the way to the
# new flops brought that net to 1.03 ns of slew.
set chain_first [lindex $order 0]
set chain_source [pin_net $chain_first SCD]
set chain_head [add_cell {u_loopstate_store/clip_hold_scan_head} sg13g2_buf_2 [$cleared getLocation] \
  "scan path from cleared to the new flops"]
connect $chain_head A $chain_source
set chain_net [new_net {u_loopstate_store/clip_hold_scan_head_net}]
connect $chain_head X $chain_net
connect $chain_first SCD $chain_net
foreach {flop after} [list $header_flop $config_neighbour $link_flop $neighbour] {
  connect $flop SCE [nearest_room [pin_net $after SCE] [$after getLocation]]
  scan_insert $flop $after
}

# first places: each new logic cell at the middle of the cells it connects
for {set round 0} {$round < 4} {incr round} {
  foreach cell $logic_cells {
    set around {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $cell} {
          lappend around [$other getInst]
        }
      }
    }
    if {[llength $around]} {
      $cell setLocation {*}[centre $around]
    }
  }
}

# slew, fanout and timing of the new nets
# Every start cell and net is held dont_touch, so that the repairs buffer and size only what the ECO made. The
# repair runs again on the legal places, because legalisation spreads the new cells and lengthens their nets.
# sg13g2_buf_1 is kept out: as a fanout buffer on the ring's read path it took 0.63 ns in a first run.
proc repair_new {existing_insts existing_nets} {
  global_connect
  legalize_new
  estimate_parasitics -placement
  set held_touch {}
  foreach name $existing_insts {
    set inst [$::eco_block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_touch $inst
    }
  }
  foreach name $existing_nets {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_touch $net
    }
  }
  set before_repair [lmap inst [$::eco_block getInsts] {$inst getName}]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.3
  repair_timing -hold -hold_margin 0.05
  foreach object $held_touch {
    $object setDoNotTouch 0
  }
  foreach inst [$::eco_block getInsts] {
    if {[$inst getName] ni $before_repair} {
      lappend ::eco_added [list [$inst getName] [[$inst getMaster] getName] "repair buffer of the new logic"]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}

set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
repair_new $existing_insts $existing_nets
repair_new $existing_insts $existing_nets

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
foreach pin {u_loopstate_store/clip_hold\[16\]$_DFFE_PN0P_/D u_loopstate_store/command_clip$_DFF_P_/D
             u_loopstate_store/merged\[63\]$_DFF_P_/D u_scheduler/header_config\[5\]$_DFF_P_/D
             u_distribution/link_word\[77\]$_SDFF_PN0_/D} {
  catch {report_checks -through [get_pins $pin] -path_delay min_max}
}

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
