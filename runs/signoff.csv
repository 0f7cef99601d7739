name,figure,value
rxe_cluster,bench_cluster_bits_per_cycle,127.733
rxe_cluster,bench_engine_bits_per_cycle,31.928
rxe_cluster,bench_events_per_cycle,0.921
rxe_cluster,bench_verdict_latency_cycles,11
rxe_cluster,bench_workload_end_ns,26750.9
rxe_cluster,bench_workload_start_ns,19428.5
rxe_cluster,cell_area_um2,3587.03
rxe_cluster,cluster_gbps_at_847mhz,108.19
rxe_cluster,core_area_um2,145830
rxe_cluster,die_area_um2,146712
rxe_cluster,excepted_endpoints,491
rxe_cluster,exceptions,11
rxe_cluster,hold_slack_ns,0.015167
rxe_cluster,max_delays_ns,11.22
rxe_cluster,period_ns,1.22
rxe_cluster,power_mw,377.024
rxe_cluster,setup_slack_ns,0.133336
rxe_cluster,synth_cells,16157
rxe_cluster,timed_endpoints,18614
rxe_cluster,verdict_latency_cycles,11
rxe_cluster,wire_length_um,246820
rxe_cluster_eco,bench_cluster_bits_per_cycle,127.733
rxe_cluster_eco,bench_engine_bits_per_cycle,31.928
rxe_cluster_eco,bench_events_per_cycle,0.921
rxe_cluster_eco,bench_verdict_latency_cycles,11
rxe_cluster_eco,bench_workload_end_ns,26750.9
rxe_cluster_eco,bench_workload_start_ns,19428.5
rxe_cluster_eco,cell_area_um2,3587.03
rxe_cluster_eco,cluster_gbps_at_847mhz,108.19
rxe_cluster_eco,core_area_um2,145830
rxe_cluster_eco,die_area_um2,146712
rxe_cluster_eco,eco_changes_pct,0
rxe_cluster_eco,excepted_endpoints,491
rxe_cluster_eco,exceptions,11
rxe_cluster_eco,hold_slack_ns,0.015167
rxe_cluster_eco,max_delays_ns,11.18
rxe_cluster_eco,period_ns,1.18
rxe_cluster_eco,power_mw,383.547
rxe_cluster_eco,setup_slack_ns,0.111336
rxe_cluster_eco,synth_cells,16157
rxe_cluster_eco,timed_endpoints,18614
rxe_cluster_eco,verdict_latency_cycles,11
rxe_cluster_eco,wire_length_um,246820
rxe_engine,bench_cluster_bits_per_cycle,127.733
rxe_engine,bench_engine_bits_per_cycle,31.928
rxe_engine,bench_events_per_cycle,0.921
rxe_engine,bench_verdict_latency_cycles,11
rxe_engine,bench_workload_end_ns,26750.9
rxe_engine,bench_workload_start_ns,19428.5
rxe_engine,cell_area_um2,14049
rxe_engine,core_area_um2,28364.8
rxe_engine,die_area_um2,28763.4
rxe_engine,engine_gbps_at_847mhz,27.043
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,2
rxe_engine,hold_slack_ns,0.007506
rxe_engine,period_ns,1.22
rxe_engine,power_mw,85.7545
rxe_engine,setup_slack_ns,0.184461
rxe_engine,synth_cells,59469
rxe_engine,timed_endpoints,86684
rxe_engine,wire_length_um,553679
rxe_engine_eco,bench_cluster_bits_per_cycle,127.733
rxe_engine_eco,bench_engine_bits_per_cycle,31.928
rxe_engine_eco,bench_events_per_cycle,0.921
rxe_engine_eco,bench_verdict_latency_cycles,11
rxe_engine_eco,bench_workload_end_ns,26750.9
rxe_engine_eco,bench_workload_start_ns,19428.5
rxe_engine_eco,cell_area_um2,14049
rxe_engine_eco,core_area_um2,28364.8
rxe_engine_eco,die_area_um2,28763.4
rxe_engine_eco,eco_changes_pct,0
rxe_engine_eco,engine_gbps_at_847mhz,27.043
rxe_engine_eco,excepted_endpoints,0
rxe_engine_eco,exceptions,2
rxe_engine_eco,hold_slack_ns,0.007506
rxe_engine_eco,period_ns,1.18
rxe_engine_eco,power_mw,87.2102
rxe_engine_eco,setup_slack_ns,0.144461
rxe_engine_eco,synth_cells,59469
rxe_engine_eco,timed_endpoints,86684
rxe_engine_eco,wire_length_um,553679
