name,figure,value
gtt,bench_flush_cycles,1190
gtt,bench_grant_pct,98
gtt,bench_hit_latency_cycles,7
gtt,cell_area_um2,12430
gtt,core_area_um2,43147.5
gtt,die_area_um2,45069.7
gtt,excepted_endpoints,2776
gtt,exceptions,16
gtt,hold_slack_ns,0.003617
gtt,max_delays_ns,5.176
gtt,period_ns,1.176
gtt,power_mw,53.9823
gtt,setup_slack_ns,0.056924
gtt,synth_cells,61280
gtt,timed_endpoints,70146
gtt,wire_length_um,1.03045e+06
