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
  error "pcc_engine.sdc: unknown mode $mode"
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

# on-chip variation and aging
# The 4% end-of-life derate rides on the late cell derate (1.05 + 0.04). The
# late derate acts on the launch clock and data for setup and on the capture
# clock for hold, so it covers every cell for setup and the capture-clock cells
# for hold, as aging does.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.09
set_timing_derate -late -net_delay 1.05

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

# eastward and westward links
# Every link signal is registered on both sides of a partition edge, so the
# period is shared by two inside stretches and the gap. 60% outside leaves
# each side 40% (3.48 ns) from its register to the pin, and the remaining 20%
# covers the 15 um gap and the skew between partitions.
set link_inputs [get_ports {dist_in_* coll_in_*}]
set link_outputs [get_ports {dist_out_* coll_out_*}]
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan chains
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test controls
# scan_en and test_mode reach every scan flop and clock gate, so they get 60%
# of the period inside for their buffer trees.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# In the flow the test controls are left free only so that repair sees the
# shift paths. They change only in shift mode, whose clocks run at 40 ns (four
# and a half core periods), and sign-off holds them constant in func, so the
# flow gives their setup four core periods and keeps the hold check at the
# launch edge.
if {!$test_held} {
  set_multicycle_path 4 -setup -from $test_controls
  set_multicycle_path 3 -hold -from $test_controls
}

# core reset in shift
# With test_mode at 1 the reset synchronizer passes the raw pin to every flop
# that has a reset, so recovery and removal are real. The tester changes rst_n
# between 10 ns and 30 ns after a rising edge of the bank's clk pin. The latest
# change adds the 4.4 ns that the top's func bound leaves to its channel, and
# takes no credit for the clock trunk ahead of this clk pin. The earliest takes
# 2 ns off for that trunk and no credit for the channel's reset delay.
if {$mode eq "shift"} {
  set_input_delay -clock core_clk -max 34.4 [get_ports rst_n]
  set_input_delay -clock core_clk -min 8.0 [get_ports rst_n]
}

# core reset in the timing views
# The views keep recovery and removal from rst_n, which are real in shift, so
# that the top and a chip timed on them check the tester's reset window at
# every flop of the partition. In func the level above treats rst_n as
# asynchronous, as this file does.
if {$mode eq "func" && [info exists ::env(TIMING_VIEWS)]} {
  set_input_delay 0 -clock core_clk [get_ports rst_n]
}

# core reset in func and in the flow
if {$mode eq "func" && ![info exists ::env(TIMING_VIEWS)]} {
  # The zero input delay only names the reset's clock. Its timing is the bound
  # below.
  set_input_delay 0 -clock core_clk [get_ports rst_n]

  # rst_n is asynchronous and released through the reset synchronizer, so its
  # hold and removal checks are not real. Its release must still reach every
  # synchronizer stage, and in test mode every flop, within half a core cycle,
  # which leaves the other half to the top's channel.
  set_max_delay 4.3 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
