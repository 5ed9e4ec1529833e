name,figure,value
tdisp_engine,bench_commits,66
tdisp_engine,bench_commits_under_writes,66
tdisp_engine,bench_latency_max_cycles,6
tdisp_engine,bench_latency_min_cycles,6
tdisp_engine,bench_west_accept_pct,100
tdisp_engine,cell_area_um2,8781.83
tdisp_engine,core_area_um2,21973.1
tdisp_engine,die_area_um2,23290.7
tdisp_engine,excepted_endpoints,2950
tdisp_engine,exceptions,19
tdisp_engine,hold_slack_ns,0.010868
tdisp_engine,latency_spread_cycles,0
tdisp_engine,max_delays_ns,7.111
tdisp_engine,period_ns,1.111
tdisp_engine,power_mw,77.0323
tdisp_engine,setup_slack_ns,0.028712
tdisp_engine,synth_cells,38136
tdisp_engine,timed_endpoints,75332
tdisp_engine,wire_length_um,535895
tdisp_engine_1ghz,bench_commits,66
tdisp_engine_1ghz,bench_commits_under_writes,66
tdisp_engine_1ghz,bench_latency_max_cycles,6
tdisp_engine_1ghz,bench_latency_min_cycles,6
tdisp_engine_1ghz,bench_west_accept_pct,100
tdisp_engine_1ghz,cell_area_um2,8781.83
tdisp_engine_1ghz,core_area_um2,21973.1
tdisp_engine_1ghz,die_area_um2,23290.7
tdisp_engine_1ghz,excepted_endpoints,2950
tdisp_engine_1ghz,exceptions,19
tdisp_engine_1ghz,hold_slack_ns,0.010868
tdisp_engine_1ghz,latency_spread_cycles,0
tdisp_engine_1ghz,max_delays_ns,6
tdisp_engine_1ghz,period_ns,1
tdisp_engine_1ghz,power_mw,85.5162
tdisp_engine_1ghz,setup_slack_ns,0.028712
tdisp_engine_1ghz,synth_cells,38136
tdisp_engine_1ghz,timed_endpoints,75332
tdisp_engine_1ghz,wire_length_um,535895
tdisp_engine_1ghz_eco,bench_commits,66
tdisp_engine_1ghz_eco,bench_commits_under_writes,66
tdisp_engine_1ghz_eco,bench_latency_max_cycles,6
tdisp_engine_1ghz_eco,bench_latency_min_cycles,6
tdisp_engine_1ghz_eco,bench_west_accept_pct,100
tdisp_engine_1ghz_eco,cell_area_um2,8781.83
tdisp_engine_1ghz_eco,core_area_um2,21973.1
tdisp_engine_1ghz_eco,die_area_um2,23290.7
tdisp_engine_1ghz_eco,excepted_endpoints,2950
tdisp_engine_1ghz_eco,exceptions,19
tdisp_engine_1ghz_eco,hold_slack_ns,0.010868
tdisp_engine_1ghz_eco,latency_spread_cycles,0
tdisp_engine_1ghz_eco,max_delays_ns,6
tdisp_engine_1ghz_eco,period_ns,1
tdisp_engine_1ghz_eco,power_mw,85.5165
tdisp_engine_1ghz_eco,setup_slack_ns,0.028197
tdisp_engine_1ghz_eco,synth_cells,38141
tdisp_engine_1ghz_eco,timed_endpoints,75332
tdisp_engine_1ghz_eco,wire_length_um,535991
