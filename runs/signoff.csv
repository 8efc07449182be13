name,figure,value
mlsd,bench_dropped_windows,0
mlsd,bench_latency_cycles,75
mlsd,bench_latency_spread_cycles,0
mlsd,bench_symbols_per_cycle,39.3846
mlsd,bench_window_symbols,40
mlsd,cell_area_um2,2762.6
mlsd,core_area_um2,134825
mlsd,die_area_um2,216962
mlsd,excepted_endpoints,788
mlsd,exceptions,14
mlsd,hold_slack_ns,0.012273
mlsd,latency_beyond_window,35
mlsd,max_delays_ns,1.25
mlsd,own_power_mw,20.2498
mlsd,period_ns,1.25
mlsd,power_mw,168.112
mlsd,setup_slack_ns,0.200143
mlsd,synth_cells,9030
mlsd,timed_endpoints,24137
mlsd,wire_length_um,1.13038e+06
mlsd_counter_clear,bench_dropped_windows,0
mlsd_counter_clear,bench_latency_cycles,75
mlsd_counter_clear,bench_latency_spread_cycles,0
mlsd_counter_clear,bench_symbols_per_cycle,39.3846
mlsd_counter_clear,bench_window_symbols,40
mlsd_counter_clear,cell_area_um2,2800.06
mlsd_counter_clear,core_area_um2,134825
mlsd_counter_clear,die_area_um2,216962
mlsd_counter_clear,excepted_endpoints,788
mlsd_counter_clear,exceptions,14
mlsd_counter_clear,hold_slack_ns,0.010234
mlsd_counter_clear,latency_beyond_window,35
mlsd_counter_clear,max_delays_ns,1.25
mlsd_counter_clear,period_ns,1.25
mlsd_counter_clear,power_mw,240.005
mlsd_counter_clear,setup_slack_ns,0.169608
mlsd_counter_clear,synth_cells,8934
mlsd_counter_clear,timed_endpoints,24101
mlsd_counter_clear,wire_length_um,1.15704e+06
mlsd_reset_hold,bench_dropped_windows,0
mlsd_reset_hold,bench_latency_cycles,75
mlsd_reset_hold,bench_latency_spread_cycles,0
mlsd_reset_hold,bench_symbols_per_cycle,39.3846
mlsd_reset_hold,bench_window_symbols,40
mlsd_reset_hold,cell_area_um2,2925.9
mlsd_reset_hold,core_area_um2,134825
mlsd_reset_hold,die_area_um2,216962
mlsd_reset_hold,excepted_endpoints,788
mlsd_reset_hold,exceptions,14
mlsd_reset_hold,hold_slack_ns,0.010234
mlsd_reset_hold,latency_beyond_window,35
mlsd_reset_hold,max_delays_ns,1.25
mlsd_reset_hold,period_ns,1.25
mlsd_reset_hold,power_mw,240.046
mlsd_reset_hold,setup_slack_ns,0.169643
mlsd_reset_hold,synth_cells,8937
mlsd_reset_hold,timed_endpoints,24137
mlsd_reset_hold,wire_length_um,1.15778e+06
mlsd_revision,bench_dropped_windows,0
mlsd_revision,bench_latency_cycles,75
mlsd_revision,bench_latency_spread_cycles,0
mlsd_revision,bench_symbols_per_cycle,39.3846
mlsd_revision,bench_window_symbols,40
mlsd_revision,cell_area_um2,2925.9
mlsd_revision,core_area_um2,134825
mlsd_revision,die_area_um2,216962
mlsd_revision,excepted_endpoints,788
mlsd_revision,exceptions,14
mlsd_revision,hold_slack_ns,0.010234
mlsd_revision,latency_beyond_window,35
mlsd_revision,max_delays_ns,1.25
mlsd_revision,period_ns,1.25
mlsd_revision,power_mw,240.046
mlsd_revision,setup_slack_ns,0.169693
mlsd_revision,synth_cells,8989
mlsd_revision,timed_endpoints,24137
mlsd_revision,wire_length_um,1.15817e+06
mlsd_tile,bench_dropped_windows,0
mlsd_tile,bench_latency_cycles,75
mlsd_tile,bench_latency_spread_cycles,0
mlsd_tile,bench_symbols_per_cycle,39.3846
mlsd_tile,bench_window_symbols,40
mlsd_tile,cell_area_um2,4788.31
mlsd_tile,core_area_um2,8207.78
mlsd_tile,die_area_um2,8308.5
mlsd_tile,excepted_endpoints,0
mlsd_tile,exceptions,2
mlsd_tile,hold_slack_ns,0.009626
mlsd_tile,period_ns,1.25
mlsd_tile,power_mw,9.24137
mlsd_tile,setup_slack_ns,0.052385
mlsd_tile,synth_cells,30585
mlsd_tile,timed_endpoints,24242
mlsd_tile,wire_length_um,169580
mlsd_tile_spares,bench_dropped_windows,0
mlsd_tile_spares,bench_latency_cycles,75
mlsd_tile_spares,bench_latency_spread_cycles,0
mlsd_tile_spares,bench_symbols_per_cycle,39.3846
mlsd_tile_spares,bench_window_symbols,40
mlsd_tile_spares,cell_area_um2,5191.81
mlsd_tile_spares,core_area_um2,8207.78
mlsd_tile_spares,die_area_um2,8308.5
mlsd_tile_spares,excepted_endpoints,0
mlsd_tile_spares,exceptions,2
mlsd_tile_spares,hold_slack_ns,0.009107
mlsd_tile_spares,period_ns,1.25
mlsd_tile_spares,power_mw,13.6997
mlsd_tile_spares,setup_slack_ns,0.062452
mlsd_tile_spares,synth_cells,32863
mlsd_tile_spares,timed_endpoints,26398
mlsd_tile_spares,wire_length_um,184916
