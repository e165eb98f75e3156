name,figure,value
fgs_grain,bench_block_latency_cycles,25
fgs_grain,bench_cycles,55747
fgs_grain,bench_pipe_msps,10800.6
fgs_grain,cell_area_um2,8805.75
fgs_grain,core_area_um2,33425.3
fgs_grain,die_area_um2,35090
fgs_grain,excepted_endpoints,0
fgs_grain,exceptions,3
fgs_grain,hold_slack_ns,0.005536
fgs_grain,period_ns,0.7407
fgs_grain,power_mw,102.418
fgs_grain,setup_slack_ns,0.010797
fgs_grain,synth_cells,45023
fgs_grain,timed_endpoints,76095
fgs_grain,wire_length_um,408351
fgs_top,bench_block_latency_cycles,28
fgs_top,bench_build_cycles,18895
fgs_top,bench_cycles,81039
fgs_top,bench_eight_builds_cycles,150769
fgs_top,bench_pipe_msps,10800.6
fgs_top,cell_area_um2,2744.73
fgs_top,core_area_um2,200266
fgs_top,die_area_um2,204391
fgs_top,excepted_endpoints,392
fgs_top,exceptions,23
fgs_top,hold_slack_ns,0.005454
fgs_top,max_delays_ns,7.2221
fgs_top,period_ns,0.7407
fgs_top,power_mw,431.015
fgs_top,setup_slack_ns,0.01317
fgs_top,synth_cells,9969
fgs_top,timed_endpoints,25761
fgs_top,wire_length_um,462302
