# the level's constraints with the clock port driven by the smallest inverter
source $::env(CHECK_LEVEL_SDC)
set_driving_cell -lib_cell sg13g2_inv_1 -pin Y [get_ports clk]
