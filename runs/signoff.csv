name,figure,value
gtt,bench_flush_cycles,1191
gtt,bench_grant_pct,98
gtt,bench_hit_latency_cycles,7
gtt,cell_area_um2,16955.4
gtt,core_area_um2,48709.4
gtt,die_area_um2,50750.6
gtt,excepted_endpoints,3022
gtt,exceptions,20
gtt,hold_slack_ns,0.002759
gtt,max_delays_ns,5.176
gtt,period_ns,1.176
gtt,power_mw,66.4448
gtt,setup_slack_ns,0.051539
gtt,synth_cells,81886
gtt,timed_endpoints,78288
gtt,wire_length_um,1.21948e+06
