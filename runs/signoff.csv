name,figure,value
gtt,bench_flush_cycles,1190
gtt,bench_grant_pct,98
gtt,bench_hit_latency_cycles,7
gtt,cell_area_um2,12509.6
gtt,core_area_um2,43147.5
gtt,die_area_um2,45069.7
gtt,excepted_endpoints,2916
gtt,exceptions,16
gtt,hold_slack_ns,0.006794
gtt,max_delays_ns,5.176
gtt,period_ns,1.176
gtt,power_mw,53.5191
gtt,setup_slack_ns,0.077137
gtt,synth_cells,63170
gtt,timed_endpoints,70938
gtt,wire_length_um,933010
