name,figure,value
isu,bench_cache_lookups_per_1000_cycles,783
isu,bench_cycles,28401
isu,bench_fill_beats_per_1000_cycles,5
isu,bench_loaded_wakeup_cycles,86
isu,bench_loaded_wakeup_max_clauses_ahead,26
isu,bench_loaded_wakeup_max_cycles,356
isu,bench_loaded_wakeup_p99_cycles,232
isu,bench_measure_end_ns,26779
isu,bench_measure_start_ns,4539
isu,bench_pipe0_port_occupancy_pct,95
isu,bench_pipe1_port_occupancy_pct,94
isu,bench_tuples_per_1000_cycles,1749
isu,bench_wakeup_cycles,5
isu,cell_area_um2,9287.52
isu,core_area_um2,29997.5
isu,die_area_um2,30753.6
isu,excepted_endpoints,1660
isu,exceptions,10
isu,hold_slack_ns,0.001505
isu,max_delays_ns,1.611
isu,period_ns,1.111
isu,power_mw,42.2822
isu,setup_slack_ns,0.007222
isu,synth_cells,59505
isu,timed_endpoints,49910
isu,wire_length_um,474653
isu_eco1,bench_cache_lookups_per_1000_cycles,783
isu_eco1,bench_cycles,28687
isu_eco1,bench_fill_beats_per_1000_cycles,5
isu_eco1,bench_loaded_wakeup_cycles,86
isu_eco1,bench_loaded_wakeup_max_clauses_ahead,26
isu_eco1,bench_loaded_wakeup_max_cycles,356
isu_eco1,bench_loaded_wakeup_p99_cycles,232
isu_eco1,bench_measure_end_ns,26779
isu_eco1,bench_measure_start_ns,4539
isu_eco1,bench_pipe0_port_occupancy_pct,95
isu_eco1,bench_pipe0_stall_cycles,0
isu_eco1,bench_pipe1_port_occupancy_pct,94
isu_eco1,bench_pipe1_stall_cycles,0
isu_eco1,bench_tuples_per_1000_cycles,1749
isu_eco1,bench_wakeup_cycles,5
isu_eco1,cell_area_um2,9349.13
isu_eco1,core_area_um2,29997.5
isu_eco1,die_area_um2,30753.6
isu_eco1,excepted_endpoints,1916
isu_eco1,exceptions,10
isu_eco1,hold_slack_ns,0.002459
isu_eco1,max_delays_ns,1.611
isu_eco1,period_ns,1.111
isu_eco1,power_mw,42.2838
isu_eco1,setup_slack_ns,0.012574
isu_eco1,synth_cells,60007
isu_eco1,timed_endpoints,50174
isu_eco1,wire_length_um,480582
