proc need_file {path what} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "$what is missing or empty: '$path'"
  }
  return $path
}

set scope $::env(CHECK_SCOPE)
set check_corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_VIEW_FIGURES)

# port groups of the bank: name, mode, clock, direction, ports
# A port belongs to the first group that names it.
set groups {
  rx_in     func  core_clk input  {rx_valid rx_start rx_pair* rx_i* rx_q*}
  rx_ready  func  core_clk output {rx_ready}
  ref_in    func  core_clk input  {ref_valid ref_pair* ref_i* ref_q*}
  ref_ready func  core_clk output {ref_ready}
  res_out   func  core_clk output {res_valid res_start res_pair* res_i* res_q*}
  res_ready func  core_clk input  {res_ready}
  ring_in   func  ring_clk input  {ring_in_valid ring_in_data* ring_out_ready}
  ring_out  func  ring_clk output {ring_in_ready ring_out_valid ring_out_data*}
  scan_in   shift core_clk input  {scan_in*}
  scan_en   shift core_clk input  {scan_en}
  scan_ring shift ring_clk output {scan_out[17]}
  scan_out  shift core_clk output {scan_out*}
  rst       shift core_clk input  {rst_n}
  ring_rst  shift ring_clk input  {ring_rst_n}
}

# the bank as its timing view, in a netlist of its own
# The wrapper's ports carry the names of the view's pins, so that both readings find the same ports.
if {$scope eq "view"} {
  foreach library $::env(CHECK_LIBS) {
    read_liberty [need_file $library "Liberty file"]
  }
  read_liberty [need_file $::env(CHECK_VIEW) "timing view"]
  set cell [lindex [get_lib_cells -quiet */pcc_bank] 0]
  if {$cell eq ""} {
    error "$::env(CHECK_VIEW) holds no cell pcc_bank"
  }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      error "pin $name of the view is neither input nor output"
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [regsub {.*\[([0-9]+)\]$} [get_name [$members next]] {\1}]
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  set wrapper $::env(CHECK_WRAPPER)
  set stream [open $wrapper w]
  puts $stream "module pcc_bank_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  pcc_bank u_bank ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design -no_black_boxes pcc_bank_view

  # port conditions and derates as the level above times the view
  # Both clocks run at one period here, so that scan_en reaches the ring clock's arcs as it does in shift.
  set check_mode view
  create_clock -name core_clk -period 40.0 [get_ports clk]
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin X [all_inputs]
  set_load $::env(CHECK_LOAD) [all_outputs]
  source [need_file $::env(CHECK_DERATE) "derate file"]
} elseif {$scope eq "flat"} {
  source [file join [file dirname [info script]] load_flat.tcl]
  set margins $::env(CHECK_VIEW_MARGINS)
} else {
  error "CHECK_SCOPE is view or flat, not $scope"
}

# ports of the groups timed in this mode
set measured {}
set taken {}
foreach {group mode clock direction patterns} $groups {
  if {$check_mode ne "view" && $mode ne $check_mode} {
    continue
  }
  set found 0
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {$name in $taken} {
      continue
    }
    if {[get_property $port direction] ne $direction} {
      error "port $name of group $group is not an $direction"
    }
    lappend taken $name
    lappend measured $group $clock $direction $port
    incr found
  }
  if {!$found} {
    error "no port of group $group found"
  }
}

# Every port is timed from the clock edge at the source, ahead of its driver, with no delay outside and no
# uncertainty. A setup or hold figure is then the view's sense of its check arc at the pin, and an output's
# figures are its latest and earliest clock-to-output delay.
# An uncertainty set between two clocks outlives the plain one, so it is cleared pair by pair. Left in, the 2.2 ns
# between core_clk and ring_clk in shift read as 1.27 ns of view optimism on scan_en at fast.
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to -setup 0
    set_clock_uncertainty -from $from -to $to -hold 0
  }
}
foreach {group clock direction port} $measured {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# worst slack of the port's paths that start and end on clocks of its clock's period
proc port_slack {port direction clock side} {
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set start [get_property $path startpoint_clock]
    set end [get_property $path endpoint_clock]
    if {$start eq "NULL" || $end eq "NULL"} {
      continue
    }
    if {abs([get_property $start period] - $period) > 1e-6 || abs([get_property $end period] - $period) > 1e-6} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $period $worst]
}

# figures of each port
set figures {}
foreach {group clock direction port} $measured {
  set name [get_full_name $port]
  lassign [port_slack $port $direction $clock max] period late
  lassign [port_slack $port $direction $clock min] period early
  if {$direction eq "input"} {
    set checks [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
  } else {
    set checks [list late [expr {$late eq "" ? "" : $period - $late}] early $early]
  }
  dict set figures $name $checks
}

if {$scope eq "view"} {
  set stream [open $figures_file w]
  dict for {name checks} $figures {
    dict for {check value} $checks {
      puts $stream [format "%s %s %s" $name $check [expr {$value eq "" ? "-" : [format %.4f $value]}]]
    }
  }
  close $stream
  puts ""
  puts [format "view figures of %d ports, corner %s: %s" [dict size $figures] $check_corner $figures_file]
  exit 0
}

# the view's figures, written by the view session of this corner
set view_figures {}
set stream [open [need_file $figures_file "view figures"]]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (setup|hold|late|early) (-|-?[0-9.]+)$} $line -> name check value]} {
    error "unparsed line in $figures_file: $line"
  }
  dict set view_figures $name $check $value
}
close $stream

# gap per port, positive where the view is optimistic
# Setup, hold and late figures take the view's from the flat one, and early figures the flat one from the
# view's. A port that either reading leaves untimed gets an endless gap.
set untimed 1e9
set worst {}
foreach {group clock direction port} $measured {
  set name [get_full_name $port]
  dict for {check flat} [dict get $figures $name] {
    set view -
    if {[dict exists $view_figures $name $check]} {
      set view [dict get $view_figures $name $check]
    }
    if {$flat eq "" || $view eq "-"} {
      set gap $untimed
    } elseif {$check eq "early"} {
      set gap [expr {$view - $flat}]
    } else {
      set gap [expr {$flat - $view}]
    }
    set key [list $group $check]
    if {![dict exists $worst $key] || $gap > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $gap $name $view $flat]
    }
  }
}

# gap table
# Each group's margin is the one that the integration notes state for it at this corner.
set failed 0
puts ""
puts [format "bank views against flat timing, mode %s, corner %s" $check_mode $check_corner]
puts [format "%-10s %-6s %10s %10s %10s %10s  %-18s %s" group check "view (ns)" "flat (ns)" "gap (ns)" "margin" port verdict]
dict for {key entry} $worst {
  lassign $key group check
  lassign $entry gap name view flat
  if {![dict exists $margins $group $check] || ![string is double -strict [dict get $margins $group $check]]} {
    error "CHECK_VIEW_MARGINS gives no $check margin for $group"
  }
  set margin [dict get $margins $group $check]
  if {$gap >= $untimed} {
    puts [format "%-10s %-6s %10s %10s %10s %10.3f  %-18s %s" $group $check $view $flat - $margin $name "FAIL, not timed"]
    incr failed
    continue
  }
  set gap [format %.3f $gap]
  set verdict pass
  if {$gap > $margin} {
    set verdict FAIL
    incr failed
  }
  puts [format "%-10s %-6s %10.3f %10.3f %10.3f %10.3f  %-18s %s" $group $check $view $flat $gap $margin $name $verdict]
}
exit [expr {$failed > 0}]
