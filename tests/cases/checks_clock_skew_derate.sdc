# the level's constraints with every late delay three times as long
source $::env(CHECK_LEVEL_SDC)
set_timing_derate -late -cell_delay 3.0
set_timing_derate -late -net_delay 3.0
