source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# setup
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -format end
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} \
  -digits 3


# functional paths between registers and memories
# In the flow scan_en is free, so its tree toward every scan flop is timed at the functional period as well.
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 40 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -format summary
report_checks -path_delay max -from [all_inputs] -to [all_registers] -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format summary
report_checks -path_delay max -from [all_registers] -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format summary
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3

# cells and area
report_design_area
report_cell_usage -verbose
