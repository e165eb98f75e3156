name,figure,value
fgs_grain,bench_block_latency_cycles,25
fgs_grain,bench_cycles,55747
fgs_grain,bench_pipe_msps,10800.6
fgs_grain,cell_area_um2,8771.75
fgs_grain,core_area_um2,33425.3
fgs_grain,die_area_um2,35090
fgs_grain,excepted_endpoints,0
fgs_grain,exceptions,3
fgs_grain,hold_slack_ns,0.00846
fgs_grain,period_ns,0.7407
fgs_grain,power_mw,102.832
fgs_grain,setup_slack_ns,0.004168
fgs_grain,synth_cells,44346
fgs_grain,timed_endpoints,76077
fgs_grain,wire_length_um,401952
fgs_top,bench_block_latency_cycles,28
fgs_top,bench_build_cycles,18894
fgs_top,bench_cycles,81059
fgs_top,bench_eight_builds_cycles,150770
fgs_top,bench_pipe_msps,10800.6
fgs_top,cell_area_um2,2682.91
fgs_top,core_area_um2,200266
fgs_top,die_area_um2,204391
fgs_top,excepted_endpoints,517
fgs_top,exceptions,24
fgs_top,hold_slack_ns,0.007257
fgs_top,max_delays_ns,7.2221
fgs_top,period_ns,0.7407
fgs_top,power_mw,432.243
fgs_top,setup_slack_ns,0.003678
fgs_top,synth_cells,9775
fgs_top,timed_endpoints,25382
fgs_top,wire_length_um,451351
