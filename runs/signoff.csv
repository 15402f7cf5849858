name,figure,value
mlse_cluster,bench_latency_cycles,789
mlse_cluster,bench_pairs_per_kcycle,4500
mlse_cluster,bench_steady_from_ns,1853.7
mlse_cluster,bench_steady_to_ns,4697.86
mlse_cluster,cell_area_um2,4503.53
mlse_cluster,core_area_um2,173473
mlse_cluster,die_area_um2,175277
mlse_cluster,excepted_endpoints,2870
mlse_cluster,exceptions,24
mlse_cluster,hold_slack_ns,0.003931
mlse_cluster,max_delays_ns,3.611
mlse_cluster,period_ns,1.111
mlse_cluster,power_mw,391.627
mlse_cluster,setup_slack_ns,0.006024
mlse_cluster,synth_cells,21606
mlse_cluster,timed_endpoints,25852
mlse_cluster,wire_length_um,327894
mlse_engine,bench_latency_cycles,789
mlse_engine,bench_pairs_per_kcycle,4500
mlse_engine,bench_steady_from_ns,1853.7
mlse_engine,bench_steady_to_ns,4697.86
mlse_engine,cell_area_um2,7974.98
mlse_engine,core_area_um2,23409.6
mlse_engine,die_area_um2,24788.3
mlse_engine,excepted_endpoints,8
mlse_engine,exceptions,6
mlse_engine,hold_slack_ns,0.003876
mlse_engine,max_delays_ns,1.111
mlse_engine,period_ns,1.111
mlse_engine,power_mw,63.3226
mlse_engine,setup_slack_ns,0.012042
mlse_engine,synth_cells,55640
mlse_engine,timed_endpoints,22768
mlse_engine,wire_length_um,425200
