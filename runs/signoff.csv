name,figure,value
ptu,bench_freeze_latency_cycles,5
ptu,bench_lines_per_cycle,0.88
ptu,bench_record_bits,56.17
ptu,bench_records_per_cycle,4
ptu,cell_area_um2,10690.8
ptu,core_area_um2,38721.1
ptu,die_area_um2,40434
ptu,excepted_endpoints,8
ptu,exceptions,5
ptu,hold_slack_ns,0.005433
ptu,max_delays_ns,0.833
ptu,period_ns,0.833
ptu,power_mw,57.0648
ptu,setup_slack_ns,0.006132
ptu,synth_cells,68098
ptu,timed_endpoints,60604
ptu,wire_length_um,873992
ptu_eco,bench_freeze_latency_cycles,5
ptu_eco,bench_lines_per_cycle,0.9602
ptu_eco,bench_record_bits,61.34
ptu_eco,bench_records_per_cycle,4
ptu_eco,cell_area_um2,8644.76
ptu_eco,core_area_um2,38721.1
ptu_eco,die_area_um2,40434
ptu_eco,eco_changed_pct,0.532762
ptu_eco,excepted_endpoints,8
ptu_eco,exceptions,5
ptu_eco,hold_slack_ns,0.005066
ptu_eco,max_delays_ns,0.833
ptu_eco,period_ns,0.833
ptu_eco,power_mw,56.9549
ptu_eco,setup_slack_ns,0.006039
ptu_eco,synth_cells,53970
ptu_eco,timed_endpoints,50319
ptu_eco,wire_length_um,676485
ptu_meco,bench_freeze_latency_cycles,5
ptu_meco,bench_lines_per_cycle,0.9602
ptu_meco,bench_record_bits,61.34
ptu_meco,bench_records_per_cycle,4
ptu_meco,cell_area_um2,8644.76
ptu_meco,core_area_um2,38721.1
ptu_meco,die_area_um2,40434
ptu_meco,excepted_endpoints,8
ptu_meco,exceptions,5
ptu_meco,hold_slack_ns,0.005067
ptu_meco,max_delays_ns,0.833
ptu_meco,meco_cells_changed,0
ptu_meco,period_ns,0.833
ptu_meco,power_mw,56.9555
ptu_meco,setup_slack_ns,0.006038
ptu_meco,synth_cells,54117
ptu_meco,timed_endpoints,50319
ptu_meco,wire_length_um,676745
