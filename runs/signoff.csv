name,figure,value
rxe_engine,bench_cluster_bits_per_cycle,127.76
rxe_engine,bench_engine_bits_per_cycle,31.927
rxe_engine,bench_events_per_cycle,0.931
rxe_engine,bench_verdict_latency_cycles,11
rxe_engine,bench_workload_end_ns,25881.1
rxe_engine,bench_workload_start_ns,18558.6
rxe_engine,cell_area_um2,7601.79
rxe_engine,core_area_um2,28364.8
rxe_engine,die_area_um2,28763.4
rxe_engine,engine_gbps_at_847mhz,27.0422
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,2
rxe_engine,hold_slack_ns,0.009557
rxe_engine,period_ns,1.22
rxe_engine,power_mw,83.3656
rxe_engine,setup_slack_ns,0.188858
rxe_engine,synth_cells,27938
rxe_engine,timed_endpoints,52944
rxe_engine,wire_length_um,289831
