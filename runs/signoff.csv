name,figure,value
isu,bench_cache_lookups_per_1000_cycles,783
isu,bench_cycles,28687
isu,bench_fill_beats_per_1000_cycles,5
isu,bench_loaded_wakeup_cycles,86
isu,bench_loaded_wakeup_max_clauses_ahead,26
isu,bench_loaded_wakeup_max_cycles,356
isu,bench_loaded_wakeup_p99_cycles,232
isu,bench_measure_end_ns,26779
isu,bench_measure_start_ns,4539
isu,bench_pipe0_port_occupancy_pct,95
isu,bench_pipe0_stall_cycles,0
isu,bench_pipe1_port_occupancy_pct,94
isu,bench_pipe1_stall_cycles,0
isu,bench_tuples_per_1000_cycles,1749
isu,bench_wakeup_cycles,5
isu,cell_area_um2,9117.02
isu,core_area_um2,29997.5
isu,die_area_um2,30753.6
isu,excepted_endpoints,1916
isu,exceptions,10
isu,hold_slack_ns,0.006185
isu,max_delays_ns,1.611
isu,period_ns,1.111
isu,power_mw,41.6492
isu,setup_slack_ns,0.010546
isu,synth_cells,59764
isu,timed_endpoints,50174
isu,wire_length_um,461260
