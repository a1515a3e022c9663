name,figure,value
pcc_bank,bench_block_cycles,257
pcc_bank,cell_area_um2,886764
pcc_bank,core_area_um2,8.7583e+06
pcc_bank,die_area_um2,8.7888e+06
pcc_bank,excepted_endpoints,11530
pcc_bank,exceptions,15
pcc_bank,hold_slack_ns,0.032243
pcc_bank,max_delays_ns,68.695
pcc_bank,period_ns,8.695
pcc_bank,power_mw,230.466
pcc_bank,setup_slack_ns,0.408044
pcc_bank,synth_cells,32236
pcc_bank,timed_endpoints,53132
pcc_bank,wire_length_um,2.81923e+06
pcc_engine,bench_block_cycles,257
pcc_engine,cell_area_um2,600635
pcc_engine,core_area_um2,1.58691e+06
pcc_engine,die_area_um2,1.59875e+06
pcc_engine,excepted_endpoints,274
pcc_engine,exceptions,5
pcc_engine,hold_slack_ns,0.058417
pcc_engine,max_delays_ns,4.3
pcc_engine,period_ns,8.695
pcc_engine,power_mw,51.2311
pcc_engine,setup_slack_ns,0.208293
pcc_engine,synth_cells,34650
pcc_engine,timed_endpoints,19175
pcc_engine,wire_length_um,2.08654e+06
