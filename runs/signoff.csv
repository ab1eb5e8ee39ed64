name,figure,value
isu,bench_cache_lookups_per_1000_cycles,759
isu,bench_cycles,27606
isu,bench_fill_beats_per_1000_cycles,6
isu,bench_loaded_wakeup_cycles,86
isu,bench_loaded_wakeup_max_cycles,1589
isu,bench_measure_end_ns,26779
isu,bench_measure_start_ns,4539
isu,bench_pipe0_port_occupancy_pct,96
isu,bench_pipe1_port_occupancy_pct,95
isu,bench_tuples_per_1000_cycles,1777
isu,bench_wakeup_cycles,5
isu,cell_area_um2,9682.23
isu,core_area_um2,29997.5
isu,die_area_um2,30753.6
isu,excepted_endpoints,1660
isu,exceptions,10
isu,hold_slack_ns,0.001352
isu,max_delays_ns,1.611
isu,period_ns,1.111
isu,power_mw,41.5333
isu,setup_slack_ns,0.005663
isu,synth_cells,59000
isu,timed_endpoints,49690
isu,wire_length_um,448284
