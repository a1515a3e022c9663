# the level's constraints with the clock port driven by the smallest inverter, itself driven by a 4 ns edge
# The inverter alone gave the port 0.105 ns of slew on release 1.8's top, whose clk net is short, and the check
# passed that input.
source $::env(CHECK_LEVEL_SDC)
set_driving_cell -lib_cell sg13g2_inv_1 -pin Y -input_transition_rise 4.0 -input_transition_fall 4.0 [get_ports clk]
