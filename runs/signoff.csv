name,figure,value
dht_part,bench_hit_rate_pct,100
dht_part,bench_readout_latency_cycles,11
dht_part,bench_trigger_latency_cycles,20
dht_part,cell_area_um2,415414
dht_part,core_area_um2,1.63231e+06
dht_part,die_area_um2,1.63231e+06
dht_part,excepted_endpoints,0
dht_part,exceptions,4
dht_part,hold_slack_ns,0.053287
dht_part,period_ns,8.3167
dht_part,power_mw,28.2533
dht_part,setup_slack_ns,0.464967
dht_part,synth_cells,11372
dht_part,timed_endpoints,16158
dht_part,wire_length_um,1.3348e+06
dht_top,bench_hit_rate_pct,100
dht_top,bench_readout_latency_cycles,11
dht_top,bench_trigger_latency_cycles,20
dht_top,cell_area_um2,627410
dht_top,core_area_um2,8.91632e+06
dht_top,die_area_um2,8.91632e+06
dht_top,excepted_endpoints,1367
dht_top,exceptions,14
dht_top,hold_slack_ns,0.075842
dht_top,max_delays_ns,59.5542
dht_top,period_ns,8.3167
dht_top,power_mw,142.234
dht_top,setup_slack_ns,0.230724
dht_top,synth_cells,20188
dht_top,timed_endpoints,24604
dht_top,wire_length_um,3.81472e+06
