name,figure,value
ptu,bench_freeze_latency_cycles,5
ptu,bench_lines_per_cycle,0.9602
ptu,bench_record_bits,61.35
ptu,bench_records_per_cycle,4
ptu,cell_area_um2,8511.8
ptu,core_area_um2,38721.1
ptu,die_area_um2,40434
ptu,excepted_endpoints,8
ptu,exceptions,5
ptu,hold_slack_ns,-0.003732
ptu,max_delays_ns,0.833
ptu,period_ns,0.833
ptu,power_mw,74.0025
ptu,setup_slack_ns,0.000423
ptu,synth_cells,53863
ptu,timed_endpoints,50261
ptu,wire_length_um,671327
