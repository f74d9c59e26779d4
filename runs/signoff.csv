name,figure,value
gtt,bench_flush_cycles,1191
gtt,bench_grant_pct,98
gtt,bench_hit_latency_cycles,7
gtt,cell_area_um2,15803.1
gtt,core_area_um2,48709.4
gtt,die_area_um2,50750.6
gtt,excepted_endpoints,3056
gtt,exceptions,16
gtt,hold_slack_ns,0.008981
gtt,max_delays_ns,5.176
gtt,period_ns,1.176
gtt,power_mw,63.5731
gtt,setup_slack_ns,0.083624
gtt,synth_cells,81944
gtt,timed_endpoints,78322
gtt,wire_length_um,1.21788e+06
