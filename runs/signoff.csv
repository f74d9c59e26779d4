name,figure,value
gtt,bench_flush_cycles,1191
gtt,bench_grant_pct,98
gtt,bench_hit_latency_cycles,7
gtt,cell_area_um2,15907.1
gtt,core_area_um2,48709.4
gtt,die_area_um2,50750.6
gtt,excepted_endpoints,3056
gtt,exceptions,20
gtt,hold_slack_ns,0.003993
gtt,max_delays_ns,5.176
gtt,period_ns,1.176
gtt,power_mw,64.0348
gtt,setup_slack_ns,0.051007
gtt,synth_cells,81944
gtt,timed_endpoints,78322
gtt,wire_length_um,1.26322e+06
