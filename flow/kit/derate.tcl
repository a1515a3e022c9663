# on-chip variation and aging
# The 4% end-of-life derate rides on the late cell derate (1.05 + 0.04), which
# acts on every cell for setup and on the capture clock for hold.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.09
set_timing_derate -late -net_delay 1.05

# electrical limits
set_max_transition 1.0 [current_design]
if {[llength [all_clocks]]} {
  set_max_transition -clock_path 0.5 [all_clocks]
}
set_max_fanout 20 [current_design]
