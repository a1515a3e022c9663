# parasitics of the global route for the reports of each corner
# One file is written for each corner of this session.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef

# slack at global route
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_design_area
