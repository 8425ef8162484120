name,figure,value
dht_part,bench_hit_rate_pct,100
dht_part,bench_readout_latency_cycles,11
dht_part,bench_trigger_latency_cycles,20
dht_part,cell_area_um2,410483
dht_part,core_area_um2,1.63231e+06
dht_part,die_area_um2,1.63231e+06
dht_part,excepted_endpoints,0
dht_part,exceptions,4
dht_part,hold_slack_ns,0.042844
dht_part,period_ns,8.3167
dht_part,power_mw,28.2009
dht_part,setup_slack_ns,0.53118
dht_part,synth_cells,11258
dht_part,timed_endpoints,16152
dht_part,wire_length_um,1.30295e+06
