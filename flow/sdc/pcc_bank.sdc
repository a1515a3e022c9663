# mode
# Sign-off names the mode and holds the test inputs by case analysis. The flow
# names none: it times func clocks with scan_en and test_mode free, so that
# repair also sees the shift paths and fixes their hold.
set mode func
set test_held 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set test_held 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set test_held 1
}
if {$mode ni {func shift}} {
  error "pcc_bank.sdc: unknown mode $mode"
}

# clock period
set clk_period 8.695
if {$mode eq "shift"} {
  set clk_period 40.0
}

# core_clk
create_clock -name core_clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation and aging
# The 4% end-of-life derate rides on the late cell derate (1.05 + 0.04). The
# late derate acts on the launch clock and data for setup and on the capture
# clock for hold, so it covers every cell for setup and the capture-clock cells
# for hold, as aging does.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.09
set_timing_derate -late -net_delay 1.05

# partition views at hold
# A partition's view has one clock-to-output arc for each output, from its
# latest path, and hold reads it too. In release 1.8 hold across the
# partitions' edges read 57 ps worse flat than on the views at the fast corner,
# against arcs of about 1.25 ns, so the views' early arcs take 0.90. A flat
# reading has no such cells.
set partition_views [get_cells -quiet -filter "ref_name==pcc_engine && is_hierarchical==0" *]
if {[llength $partition_views]} {
  set_timing_derate -early -cell_delay 0.90 $partition_views
}

# electrical limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
set_max_fanout 20 [current_design]

# drivers and loads
# Timing views are written without drivers, because write_timing_model counts
# the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# test mode
if {$test_held} {
  if {$mode eq "shift"} {
    # scan shift: clock gates open, reset synchronizers bypassed
    # scan_en stays free, so that its tree to every scan flop is timed at the shift period. The clock gates take
    # test_mode | scan_en, which test_mode holds at 1 here.
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # functional: scan muxes, clock-gate test enables and reset bypasses off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# receive, west
set receive_inputs [get_ports {rx_valid rx_start rx_pair* rx_i* rx_q*}]
set_input_delay {*}$outside -max 3.9 $receive_inputs
set_input_delay {*}$outside -min 0 $receive_inputs
set_output_delay {*}$outside -max 3.9 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# reference, south
set reference_inputs [get_ports {ref_valid ref_pair* ref_i* ref_q*}]
set_input_delay {*}$outside -max 4.3 $reference_inputs
set_input_delay {*}$outside -min 0 $reference_inputs
set_output_delay {*}$outside -max 4.3 [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# residual, north
set residual_outputs [get_ports {res_valid res_start res_pair* res_i* res_q*}]
set_output_delay {*}$outside -max 3.5 $residual_outputs
set_output_delay {*}$outside -min 0 $residual_outputs
set_input_delay {*}$outside -max 3.5 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# scan chains
# The tester gets 20% of the period. The partitions keep 40% inside at their
# scan pins, which leaves 40% for the channel between pin and partition.
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In shift chain 17 ends on a ring-clock flop, so the budget of scan_out[17]
# counts from the ring clock's arrival there. Counted from the core clock's,
# whose tree is 2.3 ns longer, the port missed hold by 1.65 ns (release 1.7).
if {$mode eq "shift"} {
  set_output_delay {*}$ring_outside -max [expr {0.2 * $clk_period}] [get_ports {scan_out[17]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]
}

# test controls
# The partitions want scan_en and test_mode at their pins by 40% of the
# period, so the tester gets 20% and the channel the other 20%.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# In the flow the test controls are left free only so that repair sees the
# shift paths. They change only in shift mode, whose clocks run at 40 ns (four
# and a half core periods), and sign-off holds them constant in func, so the
# flow gives their setup four core periods and keeps the hold check at the
# launch edge.
if {!$test_held} {
  set_multicycle_path 4 -setup -from $test_controls
  set_multicycle_path 3 -hold -from $test_controls

  # the ring node's clock-gate test enables are on ring_clk, where the
  # crossing bound below would otherwise hold them to one core period
  set_max_delay [expr {4 * $clk_period}] -ignore_clock_latency -from $test_controls -to [get_clocks ring_clk]
}

# register ring, east
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets in shift
# With test_mode at 1 the reset synchronizers pass both raw pins to every flop
# that has a reset, so recovery and removal are real. The tester changes each
# reset from 10 ns to 30 ns after a rising edge of its own clock at the pins.
# Like every port budget the delays count from the mean clock arrival, which
# lies 0 to 5.1 ns after the pin, so the window becomes 4.9 ns to 30 ns and
# covers the tester's for any insertion delay within the specification's.
if {$mode eq "shift"} {
  set reset_earliest 4.9
  set reset_latest 30.0
  set_input_delay {*}$outside -max $reset_latest [get_ports rst_n]
  set_input_delay {*}$outside -min $reset_earliest [get_ports rst_n]
  set_input_delay {*}$ring_outside -max $reset_latest [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min $reset_earliest [get_ports ring_rst_n]
}

# resets in the timing views
# The views keep recovery and removal from both resets, which are real in shift,
# so that a chip timed on them checks the tester's reset window. In func the
# level above treats both resets as asynchronous, as this file does.
if {$mode eq "func" && [info exists ::env(TIMING_VIEWS)]} {
  set_input_delay 0 -clock core_clk [get_ports rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
}

# resets in func and in the flow
if {$mode eq "func" && ![info exists ::env(TIMING_VIEWS)]} {
  # The zero input delays only name each reset's clock. Their timing is the
  # bounds below.
  set_input_delay 0 -clock core_clk [get_ports rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

  # rst_n is asynchronous and released through the reset synchronizers of the
  # top and of each partition, so its hold and removal checks are not real. Its
  # release must still reach every synchronizer, and in test mode every flop,
  # within one core cycle.
  set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # ring_rst_n is asynchronous and released through the ring reset
  # synchronizer, so its hold and removal checks are not real. Its release must
  # reach the synchronizer, and in test mode every ring flop, within half a ring
  # cycle.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
}

# ring node crossing
# core_clk and ring_clk are asynchronous. Between them run only the two-flop
# synchronizers (request, acknowledge, core-reset status) and the held address,
# data, command and read data, which an enable from a synchronized handshake
# takes at least two cycles after they settle, so hold between the clocks is
# not real. Each path is still bounded to one core cycle, counted without clock
# latency, so that held data settles before the handshake can take it.
# In func the bounds run from clock to clock. Chain 17's crossing through its
# lockup latch is among them, but there scan_en is 0 and that path carries no
# data.
if {$mode eq "func"} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# In shift the tester drives both clocks in phase from one source, so the
# bounds cover only the data pins of the functional capture registers. Chain
# 17's crossing (lockup latch to the first ring-clock flop, and the last
# ring-clock flop to scan_out[17]) is timed for setup and hold like a path
# within one clock. The tester may skew ring_clk up to 1 ns either way from
# clk at the pins, so the skew is added to each capture clock's own
# uncertainty on the paths between the two clocks. scan_en's hold at the ring
# flops limits it, since scan_en counts from clk.
if {$mode eq "shift"} {
  set tester_skew 1.0
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ring_clk] -setup [expr {1.2 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks ring_clk] -hold [expr {0.05 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks core_clk] -setup [expr {0.26 + $tester_skew}]
  set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks core_clk] -hold [expr {0.05 + $tester_skew}]

  set core_captures [get_pins {u_ring_access.u_request_sync.stage1*/D u_ring_access.access_*/D}]
  set ring_captures [get_pins {u_ring_node.u_acknowledge_sync.stage1*/D u_ring_node.u_alive_sync.stage1*/D \
    u_ring_node.response[*/D}]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_captures
  set_false_path -hold -from [get_clocks ring_clk] -to $core_captures
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_captures
  set_false_path -hold -from [get_clocks core_clk] -to $ring_captures
}
