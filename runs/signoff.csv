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
pftau_1200,bench_clusters,20
pftau_1200,bench_latency_cycles,98
pftau_1200,bench_region_candidates,44
pftau_1200,bench_region_cycles,52
pftau_1200,cell_area_um2,6149.77
pftau_1200,core_area_um2,12756.7
pftau_1200,die_area_um2,13279.9
pftau_1200,excepted_endpoints,1631
pftau_1200,exceptions,18
pftau_1200,hold_slack_ns,0.005945
pftau_1200,latency_at_16_clusters_cycles,90
pftau_1200,max_delays_ns,16.233
pftau_1200,period_ns,0.833
pftau_1200,power_mw,31.3133
pftau_1200,region_overhead_cycles,8
pftau_1200,setup_slack_ns,0.032035
pftau_1200,synth_cells,33797
pftau_1200,timed_endpoints,30256
pftau_1200,wire_length_um,222349
pftau_count,bench_clusters,20
pftau_count,bench_latency_cycles,98
pftau_count,bench_region_candidates,44
pftau_count,bench_region_cycles,52
pftau_count,cell_area_um2,6146.05
pftau_count,core_area_um2,12756.7
pftau_count,die_area_um2,13279.9
pftau_count,excepted_endpoints,1631
pftau_count,exceptions,18
pftau_count,hold_slack_ns,0.007118
pftau_count,latency_at_16_clusters_cycles,90
pftau_count,max_delays_ns,16.341
pftau_count,period_ns,0.941
pftau_count,power_mw,27.5192
pftau_count,region_overhead_cycles,8
pftau_count,setup_slack_ns,0.03836
pftau_count,synth_cells,33253
pftau_count,timed_endpoints,30256
pftau_count,wire_length_um,222669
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
pftau_spares,bench_clusters,20
pftau_spares,bench_latency_cycles,98
pftau_spares,bench_region_candidates,44
pftau_spares,bench_region_cycles,52
pftau_spares,cell_area_um2,6140.67
pftau_spares,core_area_um2,12756.7
pftau_spares,die_area_um2,13279.9
pftau_spares,excepted_endpoints,1631
pftau_spares,exceptions,18
pftau_spares,hold_slack_ns,0.007545
pftau_spares,latency_at_16_clusters_cycles,90
pftau_spares,max_delays_ns,16.341
pftau_spares,period_ns,0.941
pftau_spares,power_mw,27.6812
pftau_spares,region_overhead_cycles,8
pftau_spares,setup_slack_ns,0.039101
pftau_spares,synth_cells,33253
pftau_spares,timed_endpoints,30356
pftau_spares,wire_length_um,224370
pftau_spares_eco,bench_clusters,20
pftau_spares_eco,bench_latency_cycles,98
pftau_spares_eco,bench_region_candidates,44
pftau_spares_eco,bench_region_cycles,52
pftau_spares_eco,cell_area_um2,6140.67
pftau_spares_eco,core_area_um2,12756.7
pftau_spares_eco,die_area_um2,13279.9
pftau_spares_eco,excepted_endpoints,1631
pftau_spares_eco,exceptions,18
pftau_spares_eco,hold_slack_ns,0.007545
pftau_spares_eco,latency_at_16_clusters_cycles,90
pftau_spares_eco,max_delays_ns,16.341
pftau_spares_eco,period_ns,0.941
pftau_spares_eco,power_mw,27.6812
pftau_spares_eco,region_overhead_cycles,8
pftau_spares_eco,setup_slack_ns,0.039101
pftau_spares_eco,synth_cells,33253
pftau_spares_eco,timed_endpoints,30358
pftau_spares_eco,wire_length_um,224373
pftau_spares_gated,bench_clusters,20
pftau_spares_gated,bench_latency_cycles,98
pftau_spares_gated,bench_region_candidates,44
pftau_spares_gated,bench_region_cycles,52
pftau_spares_gated,cell_area_um2,6146.05
pftau_spares_gated,core_area_um2,12756.7
pftau_spares_gated,die_area_um2,13279.9
pftau_spares_gated,excepted_endpoints,1631
pftau_spares_gated,exceptions,18
pftau_spares_gated,hold_slack_ns,0.007118
pftau_spares_gated,latency_at_16_clusters_cycles,90
pftau_spares_gated,max_delays_ns,16.341
pftau_spares_gated,period_ns,0.941
pftau_spares_gated,power_mw,27.5157
pftau_spares_gated,region_overhead_cycles,8
pftau_spares_gated,setup_slack_ns,0.038362
pftau_spares_gated,synth_cells,33253
pftau_spares_gated,timed_endpoints,30256
pftau_spares_gated,wire_length_um,222559
pftau_spares_gated_eco,bench_clusters,20
pftau_spares_gated_eco,bench_latency_cycles,98
pftau_spares_gated_eco,bench_region_candidates,44
pftau_spares_gated_eco,bench_region_cycles,52
pftau_spares_gated_eco,cell_area_um2,6146.05
pftau_spares_gated_eco,core_area_um2,12756.7
pftau_spares_gated_eco,die_area_um2,13279.9
pftau_spares_gated_eco,excepted_endpoints,1631
pftau_spares_gated_eco,exceptions,18
pftau_spares_gated_eco,hold_slack_ns,0.007118
pftau_spares_gated_eco,latency_at_16_clusters_cycles,90
pftau_spares_gated_eco,max_delays_ns,16.341
pftau_spares_gated_eco,period_ns,0.941
pftau_spares_gated_eco,power_mw,27.5358
pftau_spares_gated_eco,region_overhead_cycles,8
pftau_spares_gated_eco,setup_slack_ns,0.038362
pftau_spares_gated_eco,synth_cells,33253
pftau_spares_gated_eco,timed_endpoints,30258
pftau_spares_gated_eco,wire_length_um,222562
