# the level's constraints with a setup margin of 20 ns, which leaves every path at least 11 ns short in func
source $::env(CHECK_LEVEL_SDC)
set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
