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
pftau_eco,bench_clusters,20
pftau_eco,bench_latency_cycles,98
pftau_eco,bench_region_candidates,44
pftau_eco,bench_region_cycles,52
pftau_eco,cell_area_um2,6036.15
pftau_eco,core_area_um2,12756.7
pftau_eco,die_area_um2,13279.9
pftau_eco,excepted_endpoints,1631
pftau_eco,exceptions,18
pftau_eco,hold_slack_ns,0.006709
pftau_eco,latency_at_16_clusters_cycles,90
pftau_eco,max_delays_ns,16.341
pftau_eco,period_ns,0.941
pftau_eco,power_mw,27.3615
pftau_eco,region_overhead_cycles,8
pftau_eco,setup_slack_ns,0.034468
pftau_eco,synth_cells,33253
pftau_eco,timed_endpoints,30256
pftau_eco,wire_length_um,219974
