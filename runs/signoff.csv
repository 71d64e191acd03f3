name,figure,value
pftau,bench_clusters,20
pftau,bench_latency_cycles,98
pftau,bench_region_candidates,44
pftau,bench_region_cycles,52
pftau,cell_area_um2,6013.99
pftau,core_area_um2,12756.7
pftau,die_area_um2,13279.9
pftau,excepted_endpoints,1631
pftau,exceptions,18
pftau,hold_slack_ns,0.007769
pftau,latency_at_16_clusters_cycles,90
pftau,max_delays_ns,16.341
pftau,period_ns,0.941
pftau,power_mw,27.3247
pftau,region_overhead_cycles,8
pftau,setup_slack_ns,0.034543
pftau,synth_cells,32873
pftau,timed_endpoints,30150
pftau,wire_length_um,216156
