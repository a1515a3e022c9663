# the level's constraints with 1 pF on the leaf net of four register clock pins in u_engine3
# The clock port keeps its slew, so the check fails only where it reads the tree behind the port.
source $::env(CHECK_LEVEL_SDC)
set_load 1.0 [get_nets -of_objects [get_pins {u_engine3/u_accumulator/residual[9]$_DFF_P_/CLK}]]
