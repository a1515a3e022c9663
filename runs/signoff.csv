name,figure,value
pcc_engine,bench_block_cycles,257
pcc_engine,cell_area_um2,625025
pcc_engine,core_area_um2,1.47418e+06
pcc_engine,die_area_um2,1.48178e+06
pcc_engine,excepted_endpoints,274
pcc_engine,exceptions,6
pcc_engine,hold_slack_ns,-0.008871
pcc_engine,max_delays_ns,4.3
pcc_engine,period_ns,8.695
pcc_engine,power_mw,56.1074
pcc_engine,setup_slack_ns,-0.332272
pcc_engine,synth_cells,34578
pcc_engine,timed_endpoints,15575
pcc_engine,wire_length_um,1.97924e+06
