name,figure,value
pcc_bank,bench_block_cycles,257
pcc_bank,bench_block_idle,1
pcc_bank,cell_area_um2,890885
pcc_bank,core_area_um2,8.7583e+06
pcc_bank,die_area_um2,8.7888e+06
pcc_bank,excepted_endpoints,240
pcc_bank,exceptions,15
pcc_bank,hold_slack_ns,0.036944
pcc_bank,max_delays_ns,68.695
pcc_bank,period_ns,8.695
pcc_bank,power_mw,225.844
pcc_bank,setup_slack_ns,0.39349
pcc_bank,synth_cells,29808
pcc_bank,timed_endpoints,53394
pcc_bank,wire_length_um,3.00459e+06
pcc_engine,bench_block_cycles,257
pcc_engine,bench_block_idle,1
pcc_engine,cell_area_um2,616130
pcc_engine,core_area_um2,1.58691e+06
pcc_engine,die_area_um2,1.59875e+06
pcc_engine,excepted_endpoints,8
pcc_engine,exceptions,5
pcc_engine,hold_slack_ns,0.035201
pcc_engine,max_delays_ns,4.3
pcc_engine,period_ns,8.695
pcc_engine,power_mw,50.3605
pcc_engine,setup_slack_ns,0.140219
pcc_engine,synth_cells,35162
pcc_engine,timed_endpoints,19765
pcc_engine,wire_length_um,1.96653e+06
