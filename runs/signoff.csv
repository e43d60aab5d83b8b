name,figure,value
l1i_partition,bench_cycles,12885
l1i_partition,bench_filter_lookups_per_cycle,0.5
l1i_partition,bench_hit_latency_cycles,5
l1i_partition,bench_hit_ops_per_cycle,4
l1i_partition,cell_area_um2,3252.83
l1i_partition,core_area_um2,13548.9
l1i_partition,die_area_um2,14066.8
l1i_partition,excepted_endpoints,0
l1i_partition,exceptions,2
l1i_partition,hold_slack_ns,0.008652
l1i_partition,period_ns,1
l1i_partition,power_mw,58.433
l1i_partition,setup_slack_ns,0.020118
l1i_partition,synth_cells,21929
l1i_partition,timed_endpoints,17004
l1i_partition,wire_length_um,253985
l1i_partition-final,bench_cycles,12835
l1i_partition-final,bench_filter_lookups_per_cycle,0.5
l1i_partition-final,bench_hit_latency_cycles,5
l1i_partition-final,bench_hit_ops_per_cycle,4
l1i_partition-final,cell_area_um2,3385.4
l1i_partition-final,core_area_um2,13548.9
l1i_partition-final,die_area_um2,14066.8
l1i_partition-final,excepted_endpoints,0
l1i_partition-final,exceptions,2
l1i_partition-final,hold_slack_ns,0.001954
l1i_partition-final,period_ns,1
l1i_partition-final,power_mw,58.7458
l1i_partition-final,setup_slack_ns,0.006764
l1i_partition-final,synth_cells,22747
l1i_partition-final,timed_endpoints,17340
l1i_partition-final,wire_length_um,264985
l1i_top,bench_cycles,12885
l1i_top,bench_filter_lookups_per_cycle,0.5
l1i_top,bench_hit_latency_cycles,5
l1i_top,bench_hit_ops_per_cycle,4
l1i_top,cell_area_um2,6676.14
l1i_top,core_area_um2,181037
l1i_top,die_area_um2,183414
l1i_top,excepted_endpoints,8
l1i_top,exceptions,14
l1i_top,hold_slack_ns,0.000847
l1i_top,max_delays_ns,0.3
l1i_top,period_ns,1
l1i_top,power_mw,529.298
l1i_top,setup_slack_ns,0.00221
l1i_top,synth_cells,29033
l1i_top,timed_endpoints,43115
l1i_top,wire_length_um,945064
l1i_top-final,bench_cycles,12835
l1i_top-final,bench_filter_lookups_per_cycle,0.5
l1i_top-final,bench_hit_latency_cycles,5
l1i_top-final,bench_hit_ops_per_cycle,4
l1i_top-final,cell_area_um2,6730.52
l1i_top-final,core_area_um2,181037
l1i_top-final,die_area_um2,183414
l1i_top-final,excepted_endpoints,8
l1i_top-final,exceptions,14
l1i_top-final,hold_slack_ns,0.000298
l1i_top-final,max_delays_ns,0.3
l1i_top-final,period_ns,1
l1i_top-final,power_mw,532.085
l1i_top-final,setup_slack_ns,0.001156
l1i_top-final,synth_cells,29301
l1i_top-final,timed_endpoints,43179
l1i_top-final,wire_length_um,956031
