# clock-net slew for the tree builder
# 0.23 ns at the slow corner is about 150 ps at the typical one. The SDC, read again after the tree, restores
# its own limit.
set_max_transition -clock_path 0.23 [all_clocks]
