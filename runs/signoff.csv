name,figure,value
pcc_bank,bench_block_cycles,257
pcc_bank,cell_area_um2,897440
pcc_bank,core_area_um2,8.7583e+06
pcc_bank,die_area_um2,8.7888e+06
pcc_bank,excepted_endpoints,232
pcc_bank,exceptions,15
pcc_bank,hold_slack_ns,0.049924
pcc_bank,max_delays_ns,68.695
pcc_bank,period_ns,8.695
pcc_bank,power_mw,230.181
pcc_bank,setup_slack_ns,0.411185
pcc_bank,synth_cells,32236
pcc_bank,timed_endpoints,53135
pcc_bank,wire_length_um,2.96147e+06
pcc_engine,bench_block_cycles,257
pcc_engine,cell_area_um2,600204
pcc_engine,core_area_um2,1.58691e+06
pcc_engine,die_area_um2,1.59875e+06
pcc_engine,excepted_endpoints,8
pcc_engine,exceptions,5
pcc_engine,hold_slack_ns,0.040928
pcc_engine,max_delays_ns,4.3
pcc_engine,period_ns,8.695
pcc_engine,power_mw,50.8281
pcc_engine,setup_slack_ns,0.157583
pcc_engine,synth_cells,34650
pcc_engine,timed_endpoints,19174
pcc_engine,wire_length_um,2.07297e+06
